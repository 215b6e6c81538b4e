r07: timing by path class and cell inventory of the signed-off layout
====================================================================

We split the timing of the signed-off layout into path classes, so that an
integrator can see where the margin is. ``make report-paths`` timed the
layout of r09 (clean checkout of e194efa, SIGNOFF PASS) in four sessions of
the router's timer, one for each mode and corner: ``func`` and ``shift`` with
setup at SS and hold at FF. Each session read only its own corner's Liberty,
the mode's SDC as sign-off reads it (built tree, propagated clocks, on-chip
variation with the SDC's 5% derates and its 10% derate on the macros'
typical-only views) and sign-off's extracted parasitics of r09. The four
sessions and the join took 17 s on two threads. The first draft of this
record timed the layout of r06 in the same way; its figures are replaced
here.

The whole-design figures against sign-off's:

=====================  ===================  ===============
Figure                 Sign-off, r09 (ps)   This run (ps)
=====================  ===================  ===============
setup, func, SS        +39.1                +32.3
hold, func, FF         +7.5                 +7.5
setup, shift, SS       +5145.9              +5142.2
hold, shift, FF        +7.5                 +7.5
=====================  ===================  ===============

The router's timer reads setup 6.8 ps worse than sign-off's on the same
parasitics (2.1 ps on the layout of r06, where OpenROAD's timer given
sign-off's database read sign-off's figure). We did not trace the gap path
by path, so the setup slacks below are the router's figures and may sit a
few picoseconds under sign-off's.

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
whole design                                               +32.3              +7.5              +5142.2             +7.5
convert, register to register                              +47.5              +15.4             +9047.5             +15.4
classify, register to register                             +58.2              +30.8             +9058.2             +30.8
splitter, register to register                             +58.0              +14.6             +9058.0             +14.6
reciprocal, register to register                           +45.2              +16.1             +9045.2             +16.1
projection, register to register                           +61.9              +12.1             +9061.9             +12.1
edge setup, register to register                           +32.3              +11.8             +9055.5             +11.8
tile walker, register to register                          +56.8              +14.7             +9056.8             +14.7
coverage array, register to register                       +553.9             +19.2             +9553.9             +19.2
input queue control, register to register                  +197.0             +18.1             +9197.0             +18.1
setup queue control, register to register                  +157.1             +15.7             +9157.1             +15.7
output queue control, register to register                 +204.2             +18.5             +9204.2             +18.5
APB registers, register to register                        +9472.5            +20.6             +9472.5             +20.6
configuration transfer, register to register               +693.8             +15.4             +9693.8             +15.4
prim_* to the port registers                               +253.6             +12.1             +5703.6             +12.1
prim_ready out                                             +314.8             +54.0             +5764.8             +54.0
tile register to tile_*                                    +257.8             +31.8             +5757.8             +31.8
tile_ready in                                              +187.7             +20.7             +5687.7             +20.7
APB in                                                     +5142.2            +12.1             +5142.2             +12.1
APB out                                                    +5803.4            +47.2             +5803.4             +47.2
scan_in and scan_en in                                     +346.8             +8.5              +5746.8             +8.5
scan_out out                                               +247.5             +30.5             +5647.5             +30.5
scan links, flop to SI                                     +710.2             +7.5              +9710.2             +7.5
into the input queue macros (estimate)                     +270.8             +12.5             +9270.8             +12.5
out of the input queue macros (estimate)                   +717.5             +139.1            +9717.5             +139.1
into the setup queue macros (estimate)                     +207.8             +13.0             +9207.8             +13.0
out of the setup queue macros (estimate)                   +708.5             +134.6            +9708.5             +134.6
into the output queue macros (estimate)                    +551.9             +15.8             +9551.9             +15.8
out of the output queue macros (estimate)                  +717.3             +144.7            +9717.3             +144.7
clock-gate enables                                         +187.7             +62.1             +5687.7             +62.1
stall copies to pipeline enables                           +92.7              +63.0             +9092.7             +63.0
stall copies to clock-gate enables                         +354.4             +69.9             +9354.4             +69.9
coefficient broadcast into the coverage array              +50.8              +16.3             +9050.8             +16.3
shared reciprocal into projection                          +51.3              +33.5             +9051.3             +33.5
shared reciprocal into the splitter                        +162.4             +40.9             +9162.4             +40.9
crossing apb_clk to clk (one core period)                  +805.7             no hold check     +9805.7             no hold check
crossing clk to apb_clk (one core period)                  +749.4             no hold check     +9749.4             no hold check
rst_n and apb_rst_n to the first stages (one core period)  +927.6             no hold check     +9927.6             no hold check
core reset synchronizer to every flop                      +404.8             +30.4             +9404.8             +30.4
APB reset synchronizer to every flop                       +9325.4            +12.8             +9325.4             +12.8
=========================================================  =================  ================  ==================  =================

Worst setup path of each class, func at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================================  ==========  =============================================================  =============================================================  =====  ========  =========  ==================
Class                                                      Slack (ps)  Start                                                          End                                                            Depth  Wire (%)  Data (ps)  Capture clock (ps)
=========================================================  ==========  =============================================================  =============================================================  =====  ========  =========  ==================
convert, register to register                              +47.5       ``u_front_end.u_convert.stage1_exponent[0]$_DFF_P_/QN``        ``u_front_end.u_convert.conv_values[61]$_DFF_P_/D``            21     1         1157.7     237.0
classify, register to register                             +58.2       ``u_front_end.u_classify.issue_history[1]$_DFF_P_/QN``         ``u_front_end.u_classify.split_outside[0]$_DFF_P_/D``          19     1         1119.8     227.8
splitter, register to register                             +58.0       ``u_front_end.u_splitter.step[4]$_DFFE_PP_/QN``                ``u_front_end.u_splitter.multiply_b[28]$_DFF_P_/D``            22     1         1135.4     229.7
reciprocal, register to register                           +45.2       ``u_front_end.u_reciprocal.table_fraction[10]$_DFF_P_/QN``     ``u_front_end.u_reciprocal.product_high[25]$_DFF_P_/D``        23     0         1167.3     228.7
projection, register to register                           +61.9       ``u_front_end.u_project.scaled_x_high[0]$_DFF_P_/QN``          ``u_front_end.u_project.screen_x[57]$_DFF_P_/D``               28     0         1143.8     230.0
edge setup, register to register                           +32.3       ``u_edge_setup.area_rows[241]$_DFF_P_/QN``                     ``u_edge_setup.area_zero$_DFF_P_/D``                           24     0         1155.2     229.6
tile walker, register to register                          +56.8       ``u_tile_walker.copies[0].edges[1].b[0]$_DFF_P_/QN``           ``u_tile_walker.copies[0].edges[1].value[29]$_DFF_P_/D``       21     0         1142.6     225.4
coverage array, register to register                       +553.9      ``u_coverage.partial[44]$_DFF_P_/QN``                          ``u_coverage.tile_wr_valid$_DFF_P_/D``                         8      0         630.5      222.4
input queue control, register to register                  +197.0      ``u_input_queue.read_pointer[6]$_DFFE_PP_/QN``                 ``u_input_queue.head_data[309]$_DFFE_PP_/D``                   17     2         1014.4     235.0
setup queue control, register to register                  +157.1      ``u_setup_queue.hold_valid$_DFF_P_/QN``                        ``u_setup_queue.stored_count[6]$_DFF_P_/D``                    19     2         1033.6     225.8
output queue control, register to register                 +204.2      ``u_output_queue.fill_from_queue$_DFF_P_/QN``                  ``u_output_queue.tile_data[82]$_DFF_P_/D``                     22     1         991.1      231.9
APB registers, register to register                        +9472.5     ``u_apb_regs.u_core_reset_sync.second_stage$_DFF_P_/QN``       ``u_apb_regs.committed[109]$_DFFE_PP_/D``                      7      3         561.6      80.2
configuration transfer, register to register               +693.8      ``u_config_sync.pending$_DFF_P_/QN``                           ``u_config_sync.applied$_DFF_P_/D``                            4      0         511.2      223.9
prim_* to the port registers                               +253.6      ``prim_valid``                                                 ``u_input_queue.u_port_gate.u_icg/ENA``                        2      9         76.7       139.3
prim_ready out                                             +314.8      ``u_input_queue.ready$_DFF_P_/QN``                             ``prim_ready``                                                 2      1         445.7      233.7
tile register to tile_*                                    +257.8      ``u_output_queue.tile_data[62]$_DFF_P_/QN``                    ``tile_data[62]``                                              2      0         452.7      233.7
tile_ready in                                              +187.7      ``tile_ready``                                                 ``u_output_queue.skid_gate.u_icg/ENA``                         3      8         106.1      158.0
APB in                                                     +5142.2     ``apb_paddr[3]``                                               ``u_apb_regs.committed[109]$_DFFE_PP_/D``                      16     3         787.4      80.2
APB out                                                    +5803.4     ``u_apb_regs.prdata[6]$_DFFE_PP_/QN``                          ``apb_prdata[6]``                                              2      1         254.7      80.8
scan_in and scan_en in                                     +346.8      ``scan_in[12]``                                                ``u_tile_walker.copies[1].edges[0].value[10]$_DFF_P_/SI``      2      19        144.9      230.3
scan_out out                                               +247.5      ``u_tile_walker.copies[1].edges[0].value[8]$_DFF_P_/QN``       ``scan_out[11]``                                               3      6         569.0      233.7
scan links, flop to SI                                     +710.2      ``u_front_end.u_reciprocal.exponent[1]$_DFF_P_/QN``            ``u_front_end.u_project.scaled_x_low[22]$_DFF_P_/SI``          2      2         473.3      232.0
into the input queue macros (estimate)                     +270.8      ``u_input_queue.read_pointer[6]$_DFFE_PP_/QN``                 ``u_input_queue.g_memory[4].u_regfile.u_macro/wen_in``         10     5         854.4      198.3
out of the input queue macros (estimate)                   +717.5      ``u_input_queue.g_memory[2].u_regfile.u_macro/rdata_out[48]``  ``u_input_queue.g_memory[2].u_regfile.capture[48]$_DFF_P_/D``  0      0         473.1      237.6
into the setup queue macros (estimate)                     +207.8      ``u_setup_queue.hold_valid$_DFF_P_/QN``                        ``u_setup_queue.u_sram_high.u_macro/wd_in[51]``                9      6         915.9      196.8
out of the setup queue macros (estimate)                   +708.5      ``u_setup_queue.u_sram_low.u_macro/rd_out[108]``               ``u_setup_queue.u_sram_low.capture[108]$_DFF_P_/D``            0      4         487.4      242.8
into the output queue macros (estimate)                    +551.9      ``u_output_queue.count[1]$_DFF_P_/QN``                         ``u_output_queue.low_bank.u_macro/wen_in``                     5      2         567.2      192.3
out of the output queue macros (estimate)                  +717.3      ``u_output_queue.low_bank.u_macro/rdata_out[29]``              ``u_output_queue.low_bank.capture[29]$_DFF_P_/D``              0      0         465.4      229.8
clock-gate enables                                         +187.7      ``tile_ready``                                                 ``u_output_queue.skid_gate.u_icg/ENA``                         3      8         106.1      158.0
stall copies to pipeline enables                           +92.7       ``u_stall.stall_fe[1]$_DFF_P_/QN``                             ``u_front_end.u_reciprocal.fraction[14]$_DFF_P_/D``            16     2         1099.3     231.6
stall copies to clock-gate enables                         +354.4      ``u_stall.stall_be[1]$_DFF_P_/QN``                             ``u_setup_queue.u_head_gate.u_icg/ENA``                        7      4         669.3      100.0
coefficient broadcast into the coverage array              +50.8       ``u_tile_walker.copies[0].edges[2].a[1]$_DFF_P_/QN``           ``u_coverage.tile_wr_valid$_DFF_P_/D``                         28     1         1127.1     222.4
shared reciprocal into projection                          +51.3       ``u_front_end.u_reciprocal.reciprocal[15]$_DFF_P_/QN``         ``u_front_end.u_project.quotient_y_high[45]$_DFF_P_/D``        25     1         1139.2     231.3
shared reciprocal into the splitter                        +162.4      ``u_front_end.u_reciprocal.reciprocal[0]$_DFF_P_/QN``          ``u_front_end.u_splitter.multiply_b[28]$_DFF_P_/D``            20     1         1043.5     229.7
crossing apb_clk to clk (one core period)                  +805.7      ``u_apb_regs.committed[192]$_DFFE_PP_/QN``                     ``u_config_sync.holding_set[192]$_DFF_P_/D``                   1      8         153.5      0.0
crossing clk to apb_clk (one core period)                  +749.4      ``u_core_reset.second_stage$_DFF_P_/QN``                       ``u_apb_regs.u_core_reset_sync.first_stage$_DFF_P_/D``         2      5         215.0      0.0
rst_n and apb_rst_n to the first stages (one core period)  +927.6      ``rst_n``                                                      ``u_core_reset.first_stage$_DFF_P_/D``                         2      1         44.4       0.0
core reset synchronizer to every flop                      +404.8      ``u_core_reset.second_stage$_DFF_P_/QN``                       ``u_stall.stall_fe[0]$_DFF_P_/D``                              6      7         777.2      240.4
APB reset synchronizer to every flop                       +9325.4     ``u_apb_reset.second_stage$_DFF_P_/QN``                        ``u_apb_regs.write_set[147]$_DFFE_PP_/D``                      8      4         708.9      80.7
=========================================================  ==========  =============================================================  =============================================================  =====  ========  =========  ==================

Worst hold path of each class, func at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ==========  ==============================================================  ============================================================  =====  ========  =========  ==================
Class                                          Slack (ps)  Start                                                           End                                                           Depth  Wire (%)  Data (ps)  Capture clock (ps)
=============================================  ==========  ==============================================================  ============================================================  =====  ========  =========  ==================
convert, register to register                  +15.4       ``u_front_end.u_convert.stage1_tag[19]$_DFF_P_/QN``             ``u_front_end.u_convert.conv_tag[19]$_DFF_P_/D``              1      0         173.8      155.3
classify, register to register                 +30.8       ``u_front_end.u_classify.guard_x_high[0][31]$_DFF_P_/QN``       ``u_front_end.u_classify.inside_vertex0[1]$_DFF_P_/D``        1      0         190.0      150.2
splitter, register to register                 +14.6       ``u_front_end.u_splitter.entry[4][152]$_DFF_P_/QN``             ``u_front_end.u_splitter.entry_last[152]$_DFF_P_/D``          1      0         181.4      158.8
reciprocal, register to register               +16.1       ``u_front_end.u_reciprocal.base[9]$_DFF_P_/QN``                 ``u_front_end.u_reciprocal.product_base[9]$_DFF_P_/D``        1      0         167.2      152.9
projection, register to register               +12.1       ``u_front_end.u_project.preshifted_x[1][37]$_DFF_P_/QN``        ``u_front_end.u_project.preshifted_x[2][37]$_DFF_P_/D``       1      0         167.6      153.5
edge setup, register to register               +11.8       ``u_edge_setup.vertex0_x[4]$_DFF_P_/QN``                        ``u_edge_setup.triangle_x0[4]$_DFF_P_/D``                     1      0         172.8      156.8
tile walker, register to register              +14.7       ``u_tile_walker.edges[1].row_value[2]$_DFFE_PP_/QN``            ``u_tile_walker.edges[1].value[2]$_DFFE_PP_/D``               2      0         183.6      158.2
coverage array, register to register           +19.2       ``u_coverage.partial[47]$_DFF_P_/QN``                           ``u_coverage.tile_wr_data[47]$_DFF_P_/D``                     2      0         190.6      161.8
input queue control, register to register      +18.1       ``u_input_queue.g_memory[4].u_regfile.capture[36]$_DFF_P_/QN``  ``u_input_queue.head_data[292]$_DFFE_PP_/D``                  2      0         187.0      158.7
setup queue control, register to register      +15.7       ``u_setup_queue.u_sram_low.capture[159]$_DFF_P_/QN``            ``u_setup_queue.head_data[159]$_DFF_P_/D``                    2      0         182.2      161.3
output queue control, register to register     +18.5       ``u_output_queue.high_bank.capture[16]$_DFF_P_/QN``             ``u_output_queue.skid_data[80]$_DFF_P_/D``                    2      1         184.8      156.9
APB registers, register to register            +20.6       ``u_apb_regs.u_idle_sync.first_stage$_DFF_P_/QN``               ``u_apb_regs.u_idle_sync.second_stage$_DFF_P_/D``             1      0         86.5       56.0
configuration transfer, register to register   +15.4       ``u_config_sync.holding_set[5]$_DFF_P_/QN``                     ``u_config_sync.working_set[5]$_DFF_P_/D``                    1      0         177.5      155.1
prim_* to the port registers                   +12.1       ``prim_data[193]``                                              ``u_input_queue.port_data[193]$_DFF_P_/D``                    2      11        40.9       157.4
prim_ready out                                 +54.0       ``u_input_queue.ready$_DFF_P_/QN``                              ``prim_ready``                                                2      1         213.4      157.9
tile register to tile_*                        +31.8       ``u_output_queue.tile_data[56]$_DFF_P_/QN``                     ``tile_data[56]``                                             2      1         194.2      157.9
tile_ready in                                  +20.7       ``tile_ready``                                                  ``u_output_queue.pop_registered$_SDFF_PP0_/D``                3      15        45.4       152.7
APB in                                         +12.1       ``apb_pwdata[16]``                                              ``u_apb_regs.write_set[176]$_DFFE_PP_/D``                     2      2         32.9       55.1
APB out                                        +47.2       ``u_apb_regs.prdata[28]$_DFFE_PP_/QN``                          ``apb_prdata[28]``                                            2      1         106.8      55.3
scan_in and scan_en in                         +8.5        ``scan_in[15]``                                                 ``u_apb_reset.first_stage$_DFF_P_/SI``                        1      3         26.6       55.6
scan_out out                                   +30.5       ``u_front_end.u_project.ratio_x[17]$_DFF_P_/QN``                ``scan_out[1]``                                               1      2         192.8      157.9
scan links, flop to SI                         +7.5        ``u_config_sync.working_set[8]$_DFF_P_/QN``                     ``u_config_sync.working_set[9]$_DFF_P_/SI``                   0      0         159.5      155.1
into the input queue macros (estimate)         +12.5       ``u_input_queue.port_data[247]$_DFF_P_/QN``                     ``u_input_queue.g_memory[3].u_regfile.u_macro/wdata_in[55]``  1      3         189.2      129.8
out of the input queue macros (estimate)       +139.1      ``u_input_queue.g_memory[0].u_regfile.u_macro/rdata_out[7]``    ``u_input_queue.g_memory[0].u_regfile.capture[7]$_DFF_P_/D``  0      0         311.4      163.3
into the setup queue macros (estimate)         +13.0       ``u_setup_queue.hold_data[385]$_DFF_P_/QN``                     ``u_setup_queue.u_sram_high.u_macro/wd_in[129]``              2      3         195.6      128.2
out of the setup queue macros (estimate)       +134.6      ``u_setup_queue.u_sram_low.u_macro/rd_out[35]``                 ``u_setup_queue.u_sram_low.capture[35]$_DFF_P_/D``            0      1         312.9      168.6
into the output queue macros (estimate)        +15.8       ``u_coverage.tile_wr_data[69]$_DFF_P_/QN``                      ``u_output_queue.high_bank.u_macro/wdata_in[5]``              1      2         202.7      132.5
out of the output queue macros (estimate)      +144.7      ``u_output_queue.low_bank.u_macro/rdata_out[63]``               ``u_output_queue.low_bank.capture[63]$_DFF_P_/D``             0      0         310.1      156.5
clock-gate enables                             +62.1       ``u_output_queue.high_bank.read_done$_DFF_P_/QN``               ``u_output_queue.high_bank.u_capture_gate.u_icg/ENA``         1      0         173.9      117.3
stall copies to pipeline enables               +63.0       ``u_stall.stall_be[0]$_DFF_P_/QN``                              ``u_setup_queue.head_valid$_DFF_P_/D``                        3      1         210.5      152.3
stall copies to clock-gate enables             +69.9       ``u_stall.stall_fe[0]$_DFF_P_/QN``                              ``u_front_end.u_convert.u_control_gate.u_icg/ENA``            1      0         188.5      137.1
coefficient broadcast into the coverage array  +16.3       ``u_tile_walker.copies[0].columns[0]$_DFF_P_/QN``               ``u_coverage.tile_wr_data[56]$_DFF_P_/D``                     2      1         187.7      162.2
shared reciprocal into projection              +33.5       ``u_front_end.u_reciprocal.reciprocal[14]$_DFF_P_/QN``          ``u_front_end.u_project.quotient_y_high[2]$_DFF_P_/D``        4      0         193.8      153.6
shared reciprocal into the splitter            +40.9       ``u_front_end.u_reciprocal.reciprocal_exponent[5]$_DFF_P_/QN``  ``u_front_end.u_splitter.multiply_shift[0]$_DFF_P_/D``        3      0         198.1      153.6
core reset synchronizer to every flop          +30.4       ``u_core_reset.second_stage$_DFF_P_/QN``                        ``u_config_sync.u_req_sync.second_stage$_DFF_P_/SI``          0      1         176.2      151.4
APB reset synchronizer to every flop           +12.8       ``u_apb_reset.second_stage$_DFF_P_/QN``                         ``u_apb_regs.committed[74]$_DFFE_PP_/SI``                     0      0         74.5       55.4
=============================================  ==========  ==============================================================  ============================================================  =====  ========  =========  ==================

Stall copies
~~~~~~~~~~~~

=======================  ======  =============  ===================  ==========  ====================  ====================  ===================  ===================
Copy                     Fanout  Flops reached  Clock gates reached  Other ends  Setup to a flop (SS)  Setup to a gate (SS)  Hold to a flop (FF)  Hold to a gate (FF)
=======================  ======  =============  ===================  ==========  ====================  ====================  ===================  ===================
``u_stall.stall_fe[3]``  3       0              2                    0           none                  660.6                 none                 81.5
``u_stall.stall_fe[4]``  6       1              5                    0           719.0                 611.0                 63.0                 82.0
``u_stall.stall_fe[5]``  8       17             10                   4           297.7                 370.8                 109.4                112.9
``u_stall.stall_be[0]``  2       400            4                    4           337.2                 409.2                 63.0                 170.5
``u_stall.stall_be[1]``  5       878            9                    4           270.9                 354.4                 77.9                 81.9
``u_stall.stall_be[2]``  3       0              4                    0           none                  705.5                 none                 86.4
``u_stall.stall_be[3]``  3       1              2                    0           715.7                 680.3                 74.9                 79.0
``u_stall.stall_fe[0]``  4       325            3                    0           341.9                 605.7                 67.5                 69.9
``u_stall.stall_fe[1]``  3       446            22                   0           92.7                  390.9                 88.1                 102.9
``u_stall.stall_fe[2]``  2       0              1                    0           none                  698.7                 none                 98.4
=======================  ======  =============  ===================  ==========  ====================  ====================  ===================  ===================

Cells of the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ======  ==========
Kind                   Count   Area (um2)
=====================  ======  ==========
logic                  43641   4994.9
flops                  11423   4177.5
clock gates            80      21.0
clock-tree buffers     641     149.5
hold buffers           3556    225.5
timing-repair buffers  2531    207.4
timing-repair logic    156     18.7
port buffers           542     34.1
tie cells              684     29.9
macros                 9       5078.5
taps                   3690    107.6
fill                   70304   7956.6
total                  137257  23001.2
=====================  ======  ==========

Hold buffers by place and need
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =============================  =====  ==========
Sits on          Hold missed without its chain  Count  Area (um2)
===============  =============================  =====  ==========
scan link        both modes                     83     5.6
scan link        neither mode                   213    12.6
functional path  both modes                     963    70.4
functional path  neither mode                   2297   136.8
===============  =============================  =====  ==========


Findings
--------

- The tightest setup classes are the arithmetic units: edge setup +32.3 ps,
  reciprocal +45.2, convert +47.5, the coefficient broadcast +50.8, the
  shared reciprocal into projection +51.3, tile walker +56.8, splitter +58.0,
  classify +58.2 and projection +61.9. Their worst paths run through 19 to 28
  cells with at most 1% of the delay in wires, so they are bound by logic and
  not by distance.
- The stall copies reach 2,068 flops and 62 clock-gate enables in all, with a
  fanout of 2 to 8 at each copy. The worst copy is ``u_stall.stall_fe[1]``
  (446 flops, 22 gates) at +92.7 ps, on a path of 16 cells into
  ``u_front_end.u_reciprocal.fraction[14]``. The stall enters that cone
  early instead of at the last mux before the flop. The worst stall path to
  a clock-gate enable has +354.4 ps.
- The worst clock-gate enable has +187.7 ps (``tile_ready`` into the output
  queue's skid gate), with the gate's clock arriving at 158 ps. The worst
  enable from a register inside the block is far from critical.
- The worst hold of both modes, +7.5 ps, is a scan link inside the
  configuration transfer (``working_set[8]`` to ``working_set[9]``) with no
  cell between the flops. The worst functional hold is edge setup's at
  +11.8 ps. The macro inputs hold by 12.5 to 15.8 ps at FF (estimates).
- The crossings keep +805.7 and +749.4 ps of their one-period bound, and the
  reset pins +927.6 ps.

Hold buffers
------------

The layout holds 3,556 hold buffers (225.5 um2), against 6,577 (415.5 um2)
in the layout of r06. The flow's logs show 2,014 inserted after the clock
tree and 1,542 after global routing, both with a hold margin of 5 ps and in
one session with ``scan_en`` free, so that the logs cannot tell which mode
asked for a buffer. The walk by clock leaf (r08) left 296 on scan links.

We traced each buffer up to the head and down to the exits of its chain of
hold buffers, and took the chain's early delay off the early slack through
the buffer. A negative result means that the path would miss hold without
the chain. The test gave the same result for every buffer in ``func`` and in
``shift``, because the ``SI`` hold checks are timed in both modes and
``scan_en`` changes no clock path. The split by mode therefore follows the
place of the buffer: a scan link carries data only while ``scan_en`` is
high, so its buffers serve ``shift``, and the rest serve ``func``.

- 83 scan-link buffers and 963 functional ones would miss hold without
  their chains on the final parasitics.
- 2,510 would not. They were placed on the estimates before routing, or
  pad paths beyond what the margin needs.

The test ignores the change of load, slew and wire that removing a chain
would bring, follows only the worst branch of a chain that forks, and judges
at FF alone.

Not checked
-----------

- Hold at SS, setup at FF and the typical corner were not run here (sign-off
  judged them: hold at SS +23.5 ps, setup at FF +315.5 ps).
- The path lines of ``shift`` are not tabulated. Its hold slacks equal those
  of ``func`` in every class, and its setup slacks are those of ``func`` plus
  9 ns on register-to-register paths.
- Sign-off reads its own copy of the sequential Liberty, in which the clock
  gates' arc conditions are dropped. The router's timer clocks every
  register behind the gates with the kit's Liberty as it stands (the session
  fails on an unclocked register), so that copy was not used.
- The hold-buffer need is an estimate by the method above, not a trial
  removal.
- Cell kinds are told by the flow's instance names (``hold*``,
  ``rebuffer*``, ``clkbuf*`` and the port buffers' names). A kind that the
  flow named otherwise would be counted as logic.

Next steps for more margin
--------------------------

- Arithmetic units: their paths are logic-bound, so placement and wire
  changes will gain little. SLVT on the worst cones is the first step
  (8.1% of cells against 32% allowed), then a further pipeline stage in the
  unit concerned, which the latency of 33 cycles against 42 allows.
- Stall: restructure the enable of the reciprocal's stages so that the stall
  selects at the flop, or gate those stages' clocks instead, and split
  ``stall_fe[1]`` into two copies.
- Hold: the worst link joins two flops of one clock leaf directly. A delay
  cell on that link lifts the block's hold figure by a few picoseconds.
- Hold padding: about 2,300 functional buffers sit on paths that would meet
  hold without them. A repair that pads only the ends that miss the margin
  would save most of their 137 um2, at the cost of the margin that an
  integrating design may need.
- Macro inputs at FF rest on the typical view. Real FF views should be
  timed before that margin is spent.
