# SDF of the top with its partition netlists

proc give_up {message} {
  puts "ERROR sdf write: $message"
  exit 1
}

set started [clock seconds]
proc progress {message} {
  global started
  puts [format "sdf write: %s (%d s)" $message [expr {[clock seconds] - $started}]]
}

# Check the run settings
foreach variable {SDF_CORNER SDF_TOP_DIR SDF_CHANNEL_DIR SDF_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
}
set corner $::env(SDF_CORNER)
if {$corner ni {SS FF}} {
  give_up "SDF_CORNER is '$corner', expected SS or FF"
}
set top_dir $::env(SDF_TOP_DIR)
set channel_dir $::env(SDF_CHANNEL_DIR)
set channels {0 1 2 3}
if {[info exists ::env(SDF_CHANNELS)] && $::env(SDF_CHANNELS) ne ""} {
  set channels $::env(SDF_CHANNELS)
}

# Collect the kit and SRAM views of the corner
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  lappend libraries $kit/$sram.lib
}
set inputs [list $channel_dir/6_final.v $channel_dir/6_final.spef $top_dir/6_final.v $top_dir/6_final.spef]
foreach file [list {*}$libraries {*}$inputs] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# Read one corner only, so that every delay comes from its tables
suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}
progress "read [llength $libraries] Liberty files at $corner"

# Link the partition netlist under the top
read_verilog $channel_dir/6_final.v
read_verilog $top_dir/6_final.v
sta::redirect_string_begin
set failed [catch {link_design dqrx_top} message]
set link_log [sta::redirect_string_end]
if {$failed || !$message} {
  give_up "dqrx_top does not link: $message"
}
foreach {line module} [regexp -all -inline -line {module (\S+) not found} $link_log] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    give_up "$module has no definition"
  }
}
foreach n $channels {
  set cell [get_cells -quiet u_ch$n]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    give_up "u_ch$n is not the partition's gate netlist"
  }
}
progress "linked dqrx_top with the partition netlist in u_ch[join $channels {, u_ch}]"

# Read the extracted parasitics. A warning means the SPEF does not fit the
# netlist, so it stops the run.
sta::redirect_string_begin
read_spef $top_dir/6_final.spef
foreach n $channels {
  read_spef -path u_ch$n $channel_dir/6_final.spef
}
set spef_log [sta::redirect_string_end]
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_log]
if {[llength $spef_warnings]} {
  puts [join [lrange $spef_warnings 0 4] "\n"]
  give_up "the SPEF files gave [llength $spef_warnings] warnings"
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "report_parasitic_annotation gave no count: $annotation"
}
progress "read the parasitics, $unannotated drivers without any (tie cells, unused outputs and partition instances not listed)"

# Drive and load the ports as the top's constraints do
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {phy_code*}]
set_load 8 [get_ports {rr_data* rr_valid* reg_ack reg_rdata* scan_out*}]

# Write the delays
write_sdf -no_timestamp -no_version -digits 4 $::env(SDF_OUT)
if {![file exists $::env(SDF_OUT)] || [file size $::env(SDF_OUT)] == 0} {
  give_up "write_sdf wrote nothing to $::env(SDF_OUT)"
}
progress "wrote $::env(SDF_OUT), [file size $::env(SDF_OUT)] bytes"
