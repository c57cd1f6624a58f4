=======================================
Idle power on partition r14 and top r11
=======================================

What ran: ``scripts/idle_power.sh`` (``make idle-power`` with the layouts
given by hand) on the final netlists and extracted parasitics of partition
build r14 and top build r11, the latest top to reach GDS. The testbench's
workload run was simulated at gate level, and OpenSTA summed cell power at
TT in high_rate from each net's toggle count in the bench's workload and
idle windows. No clock gate passed more than 1% of its edges at idle (488
of 727 passed edges at full load).

::

  idle power at TT, mode high_rate, workload window 2666.9 ns, idle window 666.6 ns
  
    group                                      cells   flops    full_mW    idle_mW idle_pct  budget
    sample port registers                      81949    2028     43.976      2.783     1.62      4% 
    other ungated flops                        72561    1364     23.491      2.022     1.18      3% 
    clock trees to the ICGs, ICGs, muxes        3142       0     11.114     10.410     6.07      5% over
    gated data registers                      128044   36444     92.653      0.000     0.00      1% 
    leakage of every cell                     285725       -      0.267      0.331     0.19      2% 
    logic driven by no register or port           29       0      0.000      0.000     0.00      0% 
    cells in total                            285725   39836    171.502     15.546     9.06     15%
  
    SRAMs, apart (Liberty views)             internal_mW switching_mW leakage_mW   total_mW
    10 SRAMs, workload window                     0.000      0.000      1.289      1.289
    10 SRAMs, idle window                         0.000      0.000      1.289      1.289
  
    block (cells without SRAMs)                 full_mW    idle_mW
    u_ch0                                        36.893      2.694
    u_ch1                                        36.854      2.694
    u_ch2                                        36.856      2.694
    u_ch3                                        36.861      2.692
    top                                          24.039      4.773
  

The ratio, 9.06%, meets the 15% limit. The clock trees up to the ICGs, the
ICGs and the clock muxes take 6.07% against their 5% share, 10.4 mW of the
15.5 mW at idle. Every register group is gated at its own ICG and not
further up the tree, so the trees up to the gates keep toggling at idle.
Gating whole branches at idle, such as the trunk buffers of the FIFO store
and tap-history gates, is the fix to try; it is not in the design and its
effect has not been measured.

The workload window has no SRAM access (every atom is served from the
holding registers while rr_ready stays high), so full load here holds no
SRAM dynamic power, and the SRAMs' 1.289 mW is their leakage from the
Liberty views.
