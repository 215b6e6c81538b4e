r07: timing by path class on the layout of r06 (draft)
======================================================

We split the timing of the signed-off layout into path classes, so that an
integrator can see where the margin is. ``make report-paths`` timed the
layout of r06, commit 4d8895c, in four sessions of the router's timer, one
for each mode and corner: ``func`` and ``shift`` with setup at SS and hold
at FF. Each session read only its own corner's Liberty, the mode's SDC as
sign-off reads it (built tree, propagated clocks, on-chip variation with the
SDC's 5% derates and its 10% derate on the macros' typical-only views) and
sign-off's extracted parasitics of r06. The four sessions and the join took
18 to 22 s on two threads.

The whole-design figures agree with sign-off's within 2.1 ps:

=====================  ===================  ===============
Figure                 Sign-off, r06 (ps)   This run (ps)
=====================  ===================  ===============
setup, func, SS        +23.1                +21.0
hold, func, FF         +6.4                 +6.4
setup, shift, SS       +5145.0              +5141.3
hold, shift, FF        +6.4                 +6.4
=====================  ===================  ===============

The router's timer reads setup 2.1 ps worse than sign-off's on the same
parasitics. OpenROAD's timer, given sign-off's database, these parasitics and
the ``func`` SDC in one trial session, read +23.1 ps as sign-off does, in
100 s against about 4 s. The gap therefore lies in the router's timer and not
in how the files are read. We did not trace it path by path, so the slacks
below are the router's figures and may sit a few picoseconds under
sign-off's.

How the classes are formed
--------------------------

- Units are found by the instance-name prefix of their registers
  (``u_front_end.u_convert.``, ``u_edge_setup.`` and so on). Only registers
  keep their RTL names in the flat netlist, so a class is set by its start
  and end registers, and the logic between them may be shared.
- Register-to-register classes end at ``D`` pins. Scan links end at ``SI``
  pins, clock-gate classes at ``ENA`` pins, macro classes at the macros'
  input pins or start at their clock pins.
- Depth counts the cell arcs after the launching register. The wire share
  is the RC delay between pins over the data delay, so a cell's
  load-dependent delay counts as cell delay. For a path out of a macro the
  data delay includes the access time.
- The capture clock column is the clock latency at the capturing pin, which
  for a clock-gate class is the gate's own clock arrival.
- The crossings and the reset pins are bounded by one core period with
  ``-ignore_clock_latency`` and have no hold check, by the constraints.
- Rows that touch the register files and SRAMs are estimates, since their
  views are typical only.

Results
-------

Layout ``build/flow/results/asap7/rast/base/6_final.odb``, parasitics ``build/signoff/rast/parasitics/SS.spef`` (SS) and ``build/signoff/rast/parasitics/FF.spef`` (FF).

Worst slack by class (ps)
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================================  =================  ================  ==================  =================
Class                                                      func, setup at SS  func, hold at FF  shift, setup at SS  shift, hold at FF
=========================================================  =================  ================  ==================  =================
whole design                                               +21.0              +6.4              +5141.3             +6.4
convert, register to register                              +32.4              +13.1             +9032.4             +13.1
classify, register to register                             +45.2              +17.0             +9045.2             +17.0
splitter, register to register                             +38.3              +8.1              +9038.3             +8.1
reciprocal, register to register                           +26.7              +14.5             +9026.7             +14.5
projection, register to register                           +33.3              +11.5             +9033.3             +11.5
edge setup, register to register                           +21.0              +12.7             +9021.0             +12.7
tile walker, register to register                          +22.6              +11.7             +9022.6             +11.7
coverage array, register to register                       +570.7             +10.6             +9570.7             +10.6
input queue control, register to register                  +268.1             +13.7             +9268.1             +13.7
setup queue control, register to register                  +150.6             +10.3             +9150.6             +10.3
output queue control, register to register                 +279.6             +12.1             +9279.6             +12.1
APB registers, register to register                        +9481.1            +21.8             +9481.1             +21.8
configuration transfer, register to register               +720.1             +11.6             +9720.1             +11.6
prim_* to the port registers                               +253.0             +13.8             +5703.0             +13.8
prim_ready out                                             +314.3             +51.1             +5764.3             +51.1
tile register to tile_*                                    +261.4             +34.9             +5761.4             +34.9
tile_ready in                                              +193.0             +19.8             +5693.0             +19.8
APB in                                                     +5141.3            +12.6             +5141.3             +12.6
APB out                                                    +5800.0            +47.5             +5800.0             +47.5
scan_in and scan_en in                                     +320.0             +7.7              +5720.0             +7.7
scan_out out                                               +226.9             +36.6             +5626.9             +36.6
scan links, flop to SI                                     +672.5             +6.4              +9672.5             +6.4
into the input queue macros (estimate)                     +322.8             +9.9              +9322.8             +9.9
out of the input queue macros (estimate)                   +710.8             +137.6            +9710.8             +137.6
into the setup queue macros (estimate)                     +217.8             +10.1             +9217.8             +10.1
out of the setup queue macros (estimate)                   +709.8             +135.4            +9709.8             +135.4
into the output queue macros (estimate)                    +540.6             +10.9             +9540.6             +10.9
out of the output queue macros (estimate)                  +720.1             +144.7            +9720.1             +144.7
clock-gate enables                                         +182.4             +59.3             +5693.0             +59.3
stall copies to pipeline enables                           +55.3              +47.6             +9055.3             +47.6
stall copies to clock-gate enables                         +339.4             +69.9             +9339.4             +69.9
coefficient broadcast into the coverage array              +29.0              +20.3             +9029.0             +20.3
shared reciprocal into projection                          +30.0              +27.5             +9030.0             +27.5
shared reciprocal into the splitter                        +223.8             +44.1             +9223.8             +44.1
crossing apb_clk to clk (one core period)                  +790.8             no hold check     +9790.8             no hold check
crossing clk to apb_clk (one core period)                  +755.8             no hold check     +9755.8             no hold check
rst_n and apb_rst_n to the first stages (one core period)  +931.0             no hold check     +9931.0             no hold check
core reset synchronizer to every flop                      +415.9             +27.0             +9415.9             +27.0
APB reset synchronizer to every flop                       +9306.8            +17.4             +9306.8             +17.4
=========================================================  =================  ================  ==================  =================

Worst setup path of each class, func at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================================  ==========  =============================================================  =============================================================  =====  ========  =========  ==================
Class                                                      Slack (ps)  Start                                                          End                                                            Depth  Wire (%)  Data (ps)  Capture clock (ps)
=========================================================  ==========  =============================================================  =============================================================  =====  ========  =========  ==================
convert, register to register                              +32.4       ``u_front_end.u_convert.stage1_exponent[0]$_DFF_P_/QN``        ``u_front_end.u_convert.conv_values[250]$_DFF_P_/D``           21     1         1174.3     239.4
classify, register to register                             +45.2       ``u_front_end.u_classify.split_values[276]$_DFF_P_/QN``        ``u_front_end.u_classify.guard_x_high[1][31]$_DFF_P_/D``       24     1         1148.4     238.8
splitter, register to register                             +38.3       ``u_front_end.u_splitter.step[3]$_DFFE_PP_/QN``                ``u_front_end.u_splitter.split_operand[45]$_DFF_P_/D``         23     1         1150.7     234.3
reciprocal, register to register                           +26.7       ``u_front_end.u_reciprocal.table_fraction[2]$_DFF_P_/QN``      ``u_front_end.u_reciprocal.product_low[25]$_DFF_P_/D``         22     0         1182.0     232.1
projection, register to register                           +33.3       ``u_front_end.u_project.ratio_y[19]$_DFF_P_/QN``               ``u_front_end.u_project.scaled_y_low[45]$_DFF_P_/D``           19     0         1171.8     234.9
edge setup, register to register                           +21.0       ``u_edge_setup.step[1]$_DFF_P_/QN``                            ``u_edge_setup.edge_b[23]$_DFF_P_/D``                          24     1         1172.6     240.0
tile walker, register to register                          +22.6       ``u_tile_walker.edges[0].value[29]$_DFF_P_/QN``                ``u_tile_walker.copies[1].edges[0].value[28]$_DFF_P_/D``       23     1         1163.1     234.0
coverage array, register to register                       +570.7      ``u_coverage.partial[46]$_DFF_P_/QN``                          ``u_coverage.tile_wr_valid$_DFF_P_/D``                         8      0         629.2      235.7
input queue control, register to register                  +268.1      ``u_input_queue.head_valid$_DFF_P_/QN``                        ``u_input_queue.ready$_DFF_P_/D``                              12     1         941.5      239.9
setup queue control, register to register                  +150.6      ``u_setup_queue.hold_valid$_DFF_P_/QN``                        ``u_setup_queue.stored_count[6]$_DFF_P_/D``                    19     2         1066.8     235.7
output queue control, register to register                 +279.6      ``u_output_queue.count[1]$_DFF_P_/QN``                         ``u_output_queue.oq_almost_full$_DFF_P_/D``                    17     0         943.3      235.3
APB registers, register to register                        +9481.1     ``u_apb_regs.u_core_reset_sync.second_stage$_DFF_P_/QN``       ``u_apb_regs.committed[100]$_DFFE_PP_/D``                      7      3         551.9      79.3
configuration transfer, register to register               +720.1      ``u_config_sync.holding_set[176]$_DFF_P_/QN``                  ``u_config_sync.working_set[176]$_DFF_P_/D``                   1      2         457.6      234.4
prim_* to the port registers                               +253.0      ``prim_valid``                                                 ``u_input_queue.u_port_gate.u_icg/ENA``                        2      10        79.6       143.6
prim_ready out                                             +314.3      ``u_input_queue.ready$_DFF_P_/QN``                             ``prim_ready``                                                 2      1         449.7      236.5
tile register to tile_*                                    +261.4      ``u_output_queue.tile_data[93]$_DFF_P_/QN``                    ``tile_data[93]``                                              2      3         452.6      236.5
tile_ready in                                              +193.0      ``tile_ready``                                                 ``u_output_queue.skid_gate.u_icg/ENA``                         3      9         109.8      168.2
APB in                                                     +5141.3     ``apb_paddr[3]``                                               ``u_apb_regs.committed[100]$_DFFE_PP_/D``                      16     3         788.7      79.3
APB out                                                    +5800.0     ``u_apb_regs.prdata[10]$_DFFE_PP_/QN``                         ``apb_prdata[10]``                                             2      1         256.7      79.4
scan_in and scan_en in                                     +320.0      ``scan_in[10]``                                                ``u_coverage.tile_wr_data[56]$_DFF_P_/SI``                     1      15        159.3      236.1
scan_out out                                               +226.9      ``u_tile_walker.edges[1].a[3]$_DFF_P_/QN``                     ``scan_out[13]``                                               3      5         587.0      236.5
scan links, flop to SI                                     +672.5      ``u_edge_setup.edge_a[0]$_DFF_P_/QN``                          ``u_edge_setup.triangle_x2[19]$_DFF_P_/SI``                    2      5         506.0      230.3
into the input queue macros (estimate)                     +322.8      ``u_input_queue.read_pointer[6]$_DFFE_PP_/QN``                 ``u_input_queue.g_memory[2].u_regfile.u_macro/wen_in``         10     4         800.6      196.0
out of the input queue macros (estimate)                   +710.8      ``u_input_queue.g_memory[1].u_regfile.u_macro/rdata_out[31]``  ``u_input_queue.g_memory[1].u_regfile.capture[31]$_DFF_P_/D``  0      0         485.1      242.1
into the setup queue macros (estimate)                     +217.8      ``u_setup_queue.hold_valid$_DFF_P_/QN``                        ``u_setup_queue.u_sram_high.u_macro/wd_in[61]``                9      7         908.4      198.8
out of the setup queue macros (estimate)                   +709.8      ``u_setup_queue.u_sram_low.u_macro/rd_out[86]``                ``u_setup_queue.u_sram_low.capture[86]$_DFF_P_/D``             0      5         485.6      241.9
into the output queue macros (estimate)                    +540.6      ``u_output_queue.count[1]$_DFF_P_/QN``                         ``u_output_queue.high_bank.u_macro/wen_in``                    5      2         585.4      192.9
out of the output queue macros (estimate)                  +720.1      ``u_output_queue.low_bank.u_macro/rdata_out[32]``              ``u_output_queue.low_bank.capture[32]$_DFF_P_/D``              0      0         470.9      237.4
clock-gate enables                                         +182.4      ``u_tile_walker.phase[0]$_DFF_P_/QN``                          ``u_setup_queue.u_head_gate.u_icg/ENA``                        11     3         851.5      108.0
stall copies to pipeline enables                           +55.3       ``u_stall.stall_fe[1]$_DFF_P_/QN``                             ``u_front_end.u_reciprocal.fraction[14]$_DFF_P_/D``            19     1         1138.7     233.6
stall copies to clock-gate enables                         +339.4      ``u_stall.stall_be[1]$_DFF_P_/QN``                             ``u_setup_queue.u_head_gate.u_icg/ENA``                        6      3         694.4      108.0
coefficient broadcast into the coverage array              +29.0       ``u_tile_walker.copies[1].edges[2].a[2]$_DFF_P_/QN``           ``u_coverage.tile_wr_valid$_DFF_P_/D``                         28     1         1165.2     235.7
shared reciprocal into projection                          +30.0       ``u_front_end.u_reciprocal.reciprocal[3]$_DFF_P_/QN``          ``u_front_end.u_project.quotient_y_low[52]$_DFF_P_/D``         25     1         1162.5     237.8
shared reciprocal into the splitter                        +223.8      ``u_front_end.u_reciprocal.reciprocal[17]$_DFF_P_/QN``         ``u_front_end.u_splitter.multiply_b[32]$_DFF_P_/D``            15     1         974.7      232.9
crossing apb_clk to clk (one core period)                  +790.8      ``u_apb_regs.committed[158]$_DFFE_PP_/QN``                     ``u_config_sync.holding_set[158]$_DFF_P_/D``                   1      10        165.7      0.0
crossing clk to apb_clk (one core period)                  +755.8      ``u_core_reset.second_stage$_DFF_P_/QN``                       ``u_apb_regs.u_core_reset_sync.first_stage$_DFF_P_/D``         2      6         208.9      0.0
rst_n and apb_rst_n to the first stages (one core period)  +931.0      ``rst_n``                                                      ``u_core_reset.first_stage$_DFF_P_/D``                         2      1         42.5       0.0
core reset synchronizer to every flop                      +415.9      ``u_core_reset.second_stage$_DFF_P_/QN``                       ``u_stall.stall_fe[0]$_DFF_P_/D``                              6      7         780.6      247.9
APB reset synchronizer to every flop                       +9306.8     ``u_apb_reset.second_stage$_DFF_P_/QN``                        ``u_apb_regs.write_set[147]$_DFFE_PP_/D``                      8      4         726.7      80.0
=========================================================  ==========  =============================================================  =============================================================  =====  ========  =========  ==================

Worst hold path of each class, func at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ==========  ==============================================================  ================================================================  =====  ========  =========  ==================
Class                                          Slack (ps)  Start                                                           End                                                               Depth  Wire (%)  Data (ps)  Capture clock (ps)
=============================================  ==========  ==============================================================  ================================================================  =====  ========  =========  ==================
convert, register to register                  +13.1       ``u_front_end.u_convert.stage1_tag[14]$_DFF_P_/QN``             ``u_front_end.u_convert.conv_tag[14]$_DFF_P_/D``                  1      0         173.8      158.2
classify, register to register                 +17.0       ``u_front_end.u_classify.inside_vertex1[3]$_DFF_P_/QN``         ``u_front_end.u_classify.split_outside[1]$_DFF_P_/D``             1      0         187.2      170.8
splitter, register to register                 +8.1        ``u_front_end.u_splitter.entry_last[233]$_DFF_P_/QN``           ``u_front_end.u_splitter.entry[4][233]$_DFF_P_/D``                1      0         176.9      163.0
reciprocal, register to register               +14.5       ``u_front_end.u_reciprocal.base[9]$_DFF_P_/QN``                 ``u_front_end.u_reciprocal.product_base[9]$_DFF_P_/D``            1      0         168.9      156.0
projection, register to register               +11.5       ``u_front_end.u_project.preshifted_x[1][30]$_DFF_P_/QN``        ``u_front_end.u_project.preshifted_x[2][30]$_DFF_P_/D``           1      0         168.4      156.6
edge setup, register to register               +12.7       ``u_edge_setup.product_a[22]$_DFF_P_/QN``                       ``u_edge_setup.field[0].stored[22]$_DFF_P_/D``                    1      1         175.0      154.1
tile walker, register to register              +11.7       ``u_tile_walker.edges[1].b[8]$_DFF_P_/QN``                      ``u_tile_walker.copies[0].edges[1].b[8]$_DFF_P_/D``               1      0         181.4      159.6
coverage array, register to register           +10.6       ``u_coverage.partial[7]$_DFF_P_/QN``                            ``u_coverage.tile_wr_data[7]$_DFF_P_/D``                          1      0         172.4      158.4
input queue control, register to register      +13.7       ``u_input_queue.port_data[122]$_DFF_P_/QN``                     ``u_input_queue.head_data[122]$_DFFE_PP_/D``                      2      0         186.2      166.5
setup queue control, register to register      +10.3       ``u_setup_queue.u_sram_low.capture[249]$_DFF_P_/QN``            ``u_setup_queue.head_data[249]$_DFF_P_/D``                        1      0         179.7      163.9
output queue control, register to register     +12.1       ``u_output_queue.high_bank.capture[7]$_DFF_P_/QN``              ``u_output_queue.skid_data[71]$_DFF_P_/D``                        2      0         180.8      162.6
APB registers, register to register            +21.8       ``u_apb_regs.u_ack_sync.first_stage$_DFF_P_/QN``                ``u_apb_regs.u_ack_sync.second_stage$_DFF_P_/D``                  1      0         82.5       54.1
configuration transfer, register to register   +11.6       ``u_config_sync.holding_set[53]$_DFF_P_/QN``                    ``u_config_sync.working_set[53]$_DFF_P_/D``                       1      0         173.6      152.4
prim_* to the port registers                   +13.8       ``prim_data[46]``                                               ``u_input_queue.port_data[46]$_DFF_P_/D``                         2      3         50.1       162.3
prim_ready out                                 +51.1       ``u_input_queue.ready$_DFF_P_/QN``                              ``prim_ready``                                                    2      1         214.5      159.2
tile register to tile_*                        +34.9       ``u_output_queue.tile_data[56]$_DFF_P_/QN``                     ``tile_data[56]``                                                 2      1         198.3      159.2
tile_ready in                                  +19.8       ``tile_ready``                                                  ``u_output_queue.pop_registered$_SDFF_PP0_/D``                    3      17        47.2       155.7
APB in                                         +12.6       ``apb_pwdata[22]``                                              ``u_apb_regs.write_set[182]$_DFFE_PP_/D``                         2      9         35.5       55.7
APB out                                        +47.5       ``u_apb_regs.prdata[28]$_DFFE_PP_/QN``                          ``apb_prdata[28]``                                                2      1         106.2      54.3
scan_in and scan_en in                         +7.7        ``scan_in[0]``                                                  ``u_front_end.u_project.ratio_y[10]$_DFF_P_/SI``                  1      9         40.6       161.9
scan_out out                                   +36.6       ``u_front_end.u_project.screen_x[22]$_DFF_P_/QN``               ``scan_out[3]``                                                   1      2         200.0      159.2
scan links, flop to SI                         +6.4        ``u_tile_walker.copies[1].columns[2]$_DFF_P_/QN``               ``u_tile_walker.copies[0].columns[2]$_DFF_P_/SI``                 0      0         165.2      157.5
into the input queue macros (estimate)         +9.9        ``u_input_queue.port_data[274]$_DFF_P_/QN``                     ``u_input_queue.g_memory[4].u_regfile.u_macro/wdata_in[18]``      1      4         203.4      139.3
out of the input queue macros (estimate)       +137.6      ``u_input_queue.g_memory[2].u_regfile.u_macro/rdata_out[4]``    ``u_input_queue.g_memory[2].u_regfile.capture[4]$_DFF_P_/D``      0      0         312.1      165.7
into the setup queue macros (estimate)         +10.1       ``u_setup_queue.hold_data[319]$_DFF_P_/QN``                     ``u_setup_queue.u_sram_high.u_macro/wd_in[63]``                   2      3         191.4      127.2
out of the setup queue macros (estimate)       +135.4      ``u_setup_queue.u_sram_low.u_macro/rd_out[39]``                 ``u_setup_queue.u_sram_low.capture[39]$_DFF_P_/D``                0      1         310.7      165.7
into the output queue macros (estimate)        +10.9       ``u_output_queue.write_pointer[1]$_DFF_P_/QN``                  ``u_output_queue.high_bank.u_macro/waddr_in[1]``                  1      4         190.3      128.9
out of the output queue macros (estimate)      +144.7      ``u_output_queue.low_bank.u_macro/rdata_out[61]``               ``u_output_queue.low_bank.capture[61]$_DFF_P_/D``                 0      0         312.8      159.4
clock-gate enables                             +59.3       ``u_input_queue.g_memory[4].u_regfile.read_done$_DFF_P_/QN``    ``u_input_queue.g_memory[4].u_regfile.u_capture_gate.u_icg/ENA``  1      0         181.9      128.1
stall copies to pipeline enables               +47.6       ``u_stall.stall_be[0]$_DFF_P_/QN``                              ``u_setup_queue.head_data[249]$_DFF_P_/D``                        4      2         221.0      163.9
stall copies to clock-gate enables             +69.9       ``u_stall.stall_fe[0]$_DFF_P_/QN``                              ``u_front_end.u_convert.u_control_gate.u_icg/ENA``                1      0         194.5      143.4
coefficient broadcast into the coverage array  +20.3       ``u_tile_walker.copies[1].columns[2]$_DFF_P_/QN``               ``u_coverage.tile_wr_data[62]$_DFF_P_/D``                         2      0         188.7      159.1
shared reciprocal into projection              +27.5       ``u_front_end.u_reciprocal.reciprocal[13]$_DFF_P_/QN``          ``u_front_end.u_project.quotient_x_high[0]$_DFF_P_/D``            3      1         198.4      160.7
shared reciprocal into the splitter            +44.1       ``u_front_end.u_reciprocal.reciprocal_exponent[5]$_DFF_P_/QN``  ``u_front_end.u_splitter.multiply_shift[0]$_DFF_P_/D``            3      0         201.6      153.6
core reset synchronizer to every flop          +27.0       ``u_core_reset.second_stage$_DFF_P_/QN``                        ``u_config_sync.holding_set[19]$_DFF_P_/SI``                      1      0         193.9      156.9
APB reset synchronizer to every flop           +17.4       ``u_apb_reset.second_stage$_DFF_P_/QN``                         ``u_apb_regs.committed[74]$_DFFE_PP_/SI``                         0      0         77.2       53.0
=============================================  ==========  ==============================================================  ================================================================  =====  ========  =========  ==================

Stall copies
~~~~~~~~~~~~

=======================  ======  =============  ===================  ==========  ====================  ====================  ===================  ===================
Copy                     Fanout  Flops reached  Clock gates reached  Other ends  Setup to a flop (SS)  Setup to a gate (SS)  Hold to a flop (FF)  Hold to a gate (FF)
=======================  ======  =============  ===================  ==========  ====================  ====================  ===================  ===================
``u_stall.stall_be[0]``  2       400            4                    4           352.9                 395.9                 47.6                 152.2
``u_stall.stall_be[1]``  5       878            9                    4           296.3                 339.4                 69.0                 72.3
``u_stall.stall_be[2]``  3       0              4                    0           none                  708.3                 none                 84.5
``u_stall.stall_be[3]``  3       1              2                    0           733.1                 655.4                 56.9                 85.2
``u_stall.stall_fe[0]``  4       325            3                    0           299.4                 599.2                 68.3                 69.9
``u_stall.stall_fe[1]``  3       446            22                   0           55.3                  386.3                 64.3                 102.6
``u_stall.stall_fe[2]``  2       0              1                    0           none                  689.9                 none                 98.8
``u_stall.stall_fe[3]``  3       0              2                    0           none                  658.3                 none                 72.0
``u_stall.stall_fe[4]``  6       1              5                    0           701.7                 572.0                 66.2                 82.6
``u_stall.stall_fe[5]``  8       17             10                   4           292.7                 359.0                 89.3                 106.7
=======================  ======  =============  ===================  ==========  ====================  ====================  ===================  ===================

Cells of the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ======  ==========
Kind                   Count   Area (um2)
=====================  ======  ==========
logic                  43620   4994.5
flops                  11423   4178.0
clock gates            80      21.0
clock-tree buffers     637     148.6
hold buffers           6577    415.5
timing-repair buffers  2559    219.2
timing-repair logic    175     20.3
port buffers           526     32.8
tie cells              684     29.9
macros                 9       5078.5
taps                   3690    107.6
fill                   72381   7755.3
total                  142361  23001.2
=====================  ======  ==========

Hold buffers by place and need
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =============================  =====  ==========
Sits on          Hold missed without its chain  Count  Area (um2)
===============  =============================  =====  ==========
scan link        both modes                     1682   112.8
scan link        neither mode                   2734   163.7
functional path  both modes                     770    56.7
functional path  neither mode                   1389   82.2
functional path  on no timed path               2      0.1
===============  =============================  =====  ==========

Findings
--------

- The tightest setup classes are the arithmetic units: edge setup +21.0 ps,
  tile walker +22.6, reciprocal +26.7, the coefficient broadcast +29.0, the
  shared reciprocal into projection +30.0, convert +32.4, projection +33.3,
  splitter +38.3 and classify +45.2. Their worst paths run through 19 to 28
  cells with about 1% of the delay in wires, so they are bound by logic and
  not by distance.
- The stall copies reach 2,068 flops and 62 clock-gate enables in all, with a
  fanout of 2 to 8 at each copy. The worst copy is ``u_stall.stall_fe[1]``
  (446 flops, 22 gates) at +55.3 ps, and its path passes 19 cells on the
  way into ``u_front_end.u_reciprocal.fraction[14]``. The stall enters that
  cone early instead of at the last mux before the flop, and the copy is
  clocked 30 ps after its load. From the router's report of that path::

      263.4  263.4   clock network delay (propagated)
       99.5  362.9 ^ u_stall.stall_fe[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       56.5  419.4 ^ _065484_/Y (AND4x1_ASAP7_75t_L)
      ...
       42.3 1138.1 v _099195_/Y (AO331x1_ASAP7_75t_SL)
      233.6 1233.6   clock network delay (propagated)

  The worst stall path to a clock-gate enable has +339.4 ps.
- The worst clock-gate enable has +182.4 ps, with the gate's clock arriving
  at 108 ps against about 235 ps at the registers.
- The worst hold of both modes, +6.4 ps, is the scan link from
  ``u_tile_walker.copies[1].columns[2]`` to ``u_tile_walker.copies[0].columns[2]``
  with no cell between the flops. The worst functional hold is the
  splitter's at +8.1 ps. The macro inputs hold by about 10 ps at FF
  (estimates).
- The crossings keep +790.8 and +755.8 ps of their one-period bound.

Hold buffers
------------

The layout holds 6,577 hold buffers (415.5 um2). The flow's logs show 4,960
inserted after the clock tree on placement estimates and 1,617 after global
routing, both with a hold margin of 5 ps and in one session with
``scan_en`` free, so that the logs cannot tell which mode asked for a
buffer.

We traced each buffer up to the head and down to the exits of its chain of
hold buffers, and took the chain's early delay off the early slack through
the buffer. A negative result means that the path would miss hold without
the chain. The test gave the same result for every buffer in ``func`` and in
``shift``, because the ``SI`` hold checks are timed in both modes and
``scan_en`` changes no clock path. The split by mode therefore follows the
place of the buffer: a scan link carries data only while ``scan_en`` is
high, so its buffers serve ``shift``, and the rest serve ``func``.

- 1,682 scan-link buffers and 770 functional ones would miss hold without
  their chains on the final parasitics.
- 4,123 would not. Of these, 1,809 leave less than the flow's 5 ps margin,
  and the rest were sized on the earlier estimates.
- Two sit on the ``scan_en`` net, which is held constant in both modes, so
  no timed path passes them.

The test ignores the change of load, slew and wire that removing a chain
would bring, follows only the worst branch of a chain that forks, and judges
at FF alone.

Not checked
-----------

- Hold at SS, setup at FF and the typical corner were not run.
- The path lines of ``shift`` are not tabulated. Its hold slacks equal those
  of ``func`` in every class, and its setup slacks are those of ``func`` plus
  9 ns on register-to-register paths.
- Sign-off reads its own copy of the sequential Liberty, in which the clock
  gates' arc conditions are dropped. The router's timer clocks every
  register behind the gates with the kit's Liberty as it stands (the session
  fails on an unclocked register), so that copy was not used.
- The hold-buffer need is an estimate by the method above, not a trial
  removal.

Next steps for more margin
--------------------------

- Arithmetic units: their paths are logic-bound, so placement and wire
  changes will gain little. SLVT on the worst cones is the first step
  (4.5% of cells against 32% allowed), then a further pipeline stage in the
  unit concerned, which the latency of 33 cycles against 42 allows.
- Stall: restructure the enable of the reciprocal's stages so that the stall
  selects at the flop, or gate those stages' clocks instead, and split
  ``stall_fe[1]`` into two copies.
- Hold: the worst link joins two flops of the broadcast copies directly. A
  delay cell on that link, or a chain order that does not join the two
  copies, lifts the block's hold figure.
- Macro inputs at FF rest on the typical view. Real FF views should be
  timed before that margin is spent.
