# Flat netlists for the activity simulation

yosys -import
set out $::env(IDLE_POWER_OUT)

# Read the cell models and keep the clock gates and SRAMs as boxes
read_verilog $out/cells.v
read_verilog -lib tb/scan/icg_cells.v
foreach model {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  read_verilog -sv -lib models/$model.sv
}

# Read the final netlists
read_verilog $out/channel.v
read_verilog $out/top.v
hierarchy -check -top dqrx_top
yosys proc

# Keep every net of the netlists by its name, so that its activity maps back
# to the cell pins on it. The partition stays a module of its own, because
# Verilator then compiles its gates once for the four instances.
setattr -set keep 1 dqrx_top/w:* dqrx_channel/w:*
setattr -mod -set keep_hierarchy 1 dqrx_channel
flatten
opt_clean

# Write the two modules
write_verilog -noattr $out/flat.v
