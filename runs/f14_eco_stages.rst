f14: release 1.1's flow from an empty build, and the ECO stage in sessions of its own
=====================================================================================

Run f14 started as the release build of 1.1: a clean clone of commit e9066d8 with an empty
``build/``, ``make THREADS=8 build/pnr/5_route.odb``. Before its ECO stage the clone was
brought to a2f35cb (the ECO's second pass of swaps only; that commit changes no file that an
earlier stage reads), and ``make signoff THREADS=8`` went on from the routed database.

Stages to detailed routing
--------------------------

Every stage repeated f13 (``f13_release_candidate.rst``) figure for figure at 8 threads: the
tree's 1,833 delay stages and 50.4 ps of estimated skew, repair setup +9.4 ps and hold +14.9
ps SS, +10.1 ps FF, global route setup -14.1 ps and hold +17.0 ps SS, +3.7 ps FF after its
repair with 64.8 ps of skew and no overflow, and a detailed route with 0 violations, setup
-31.9 ps and hold -8.6 ps FF on the flow's extraction. Times: 2_pdn 109 s, 3_place_global 401
s, 3_place_detail 266 s, 4_cts 250 s, 4_repair 572 s, 5_route_global 1,480 s, 5_route 4,603
s. The ECO's choice (596 s) was f13's again: 1,135 swaps, the four splits (``net29985``,
``net32195``, ``net34462`` and the engine gate's clock pin net ``net32425``) and five scan
input delay cells.

The ECO's route inside the apply session
----------------------------------------

The apply (a2f35cb) made the swaps and splits and routed as in f13: the router stopped on
``u_sequencer.queue[4][0]/SI`` (DRT-1231), routed again after that net's wires were
destroyed, and kept 93 markers through 60 iterations. The rounds of 6caee29 then destroyed
the wires of the 51 nets that the markers name and routed again in the same session: 601
markers after the first iteration, 100 after the second, then the same 93 through every
later iteration; the second round began on the same 93. e6 had run the same rounds on f13's
written ECO database in a new session and ended with 0 markers in 32 minutes. The apply was
stopped in its second round, 2 h 8 min after it started, since the stage would have ended in
an error with no database.

Commit 6a7e48f therefore splits the stage: the apply's route ends after ten iterations (f13's
markers stopped changing after the fourth) and writes the database with what it left, and a
new stage, ``5_eco_clean``, routes the markers' nets again on that database in a session of
its own, as e6 did. ``5_eco_swaps`` reads its result. The stages after the choice run on
f14's routed database; what they gave is below.

The ECO stages with the split (6a7e48f)
---------------------------------------

- apply (``5_eco_apply.tcl`` by hand on f14's routed database and a2f35cb's choice, which
  6a7e48f does not change; 3,565 s at 8 threads): the same 1,135 swaps, four splits and five
  scan input delay cells; the route stopped on DRT-1231 at the same pin, ran again and ended
  at its tenth iteration with 345, 151, then 93 markers on 51 nets. Its extraction of that
  database read setup +4.9 ps at SS, hold +14.6 ps SS and +5.1 ps FF, 0 slew violations, as
  f13's did.
- ``5_eco_clean`` (``make final`` in the clone at 6a7e48f from here on; 2,290 s): one round,
  the wires of the 51 nets destroyed and routed again, 526 markers after the first iteration,
  then down to 0, as in e6.
- ``5_eco_swaps`` (391 s) and its apply (202 s): on the extraction of the clean database setup
  read -0.3 ps at SS (e6's figure); 10 cells faster for setup and 2 slew drivers faster (11
  cells), setup +5.2 ps SS, hold +14.6 ps SS and +5.2 ps FF, 0 slew violations after the
  apply's extraction (e8's figures). ``net34617``'s split was named and not made.
- 6_final: 73 s.

Area by class (``make area`` on f14's databases, um2 with cell counts):

.. code-block:: text

   class               4_cts             5_route_global    6_final
   registers           7,514.0 (20,615)  7,514.0 (20,615)  7,514.0 (20,615)
   logic               8,355.8 (84,559)  8,357.5 (84,559)  8,357.5 (84,559)
   clock gates           833.0 (2,597)     833.0 (2,597)     833.0 (2,597)
   clock delay stages    135.1 (1,833)     135.1 (1,833)     135.1 (1,833)
   clock tree buffers    104.6 (560)       104.6 (560)       104.6 (560)
   hold buffers            0.0             278.3 (2,728)     278.3 (2,728)
   repair buffers      1,099.0 (9,868)   1,194.3 (10,513)  1,194.3 (10,513)
   port buffers           32.5 (444)        32.7 (444)        32.7 (444)
   ECO buffers             0.0               0.0               1.4 (9)
   total              18,074.1          18,449.5          18,450.9
   utilization          54.53%            54.95%            54.95% (47.6 um2 under 55.0%)

Clock arrivals at FF on the final database, extracted (``make own-skew-ff``): 288.5 to 352.0
ps at the registers (mean 308.5 ps, spread 63.4 ps), 297.2 to 339.2 ps at the SRAM clock pins.
The layout picture of the final database is ``f14_layout.png`` (``make layout-image
LAYOUT_STAGE=6_final``).

Excerpts from the final database
--------------------------------

Sign-off's timing reports on f14's final database (``signoff run --record --only
placement,routing,slack,electrical,clocks,power,ir -j 8``, its own extraction, run on the
clone at 6a7e48f), the worst path of each (``scripts/worst_paths.py --ns``) with its three
largest stages, clock stages included. These are the reports as written; the checks' verdicts
are below where the run had ended when this was written.

.. code-block:: text

   func_SS_setup      +5.2 ps  u_ldpc_decoder.advance_fifo$_DFF_P_ to u_ldpc_decoder.u_fifo.entry[11].octet[2].u_gate.u_icg_clone_11
                               wire32107 (BUFx16f_ASAP7_75t_R) 95.3 ps
                               _150102_ (AND3x4_ASAP7_75t_R) 83.1 ps
                               wire32108 (BUFx16f_ASAP7_75t_R) 82.6 ps
   func_SS_hold      +14.6 ps  u_ldpc_decoder.u_sequencer.queue[2][31]$_SDFFCE_PN0P_ to u_ldpc_decoder.u_sequencer.queue[1][17]$_SDFFCE_PN0P_
                               clkbuf_leaf_79_engine_clk_regs (BUFx8_ASAP7_75t_L) 122.1 ps
                               u_ldpc_decoder.u_sequencer.queue[2][31]$_SDFFCE_PN0P_ (SDFHx1_ASAP7_75t_L) 91.8 ps
                               clock_delay_1489 (BUFx2_ASAP7_75t_L) 67.3 ps
   func_FF_setup    +201.3 ps  hd_ready to u_hard_decision_unload.entry1[30]$_DFFE_PN_
                               clone32669 (BUFx4f_ASAP7_75t_SL) 77.3 ps
                               clkbuf_leaf_0_clk_free (BUFx8_ASAP7_75t_L) 72.4 ps
                               clkbuf_leaf_9_clk_free (BUFx8_ASAP7_75t_L) 52.3 ps
   func_FF_hold       +5.2 ps  u_ldpc_decoder.u_write.lane_address[0]$_DFFE_PP_ to u_ldpc_decoder.u_write.stage_address[0]$_DFFE_PP_
                               clock_delay_1557 (BUFx2_ASAP7_75t_L) 50.0 ps
                               u_ldpc_decoder.u_write.lane_address[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) 49.3 ps
                               clkbuf_2_2_1_engine_clk_regs (BUFx12_ASAP7_75t_L) 25.6 ps
   shift_SS_setup  +2283.2 ps  scan_in[0] to u_cfg_port.request_wdata[23]$_DFF_P_
                               u_ldpc_decoder.u_data_gate.u_icg_clone_254 (ICGx5_ASAP7_75t_R) 47.5 ps
                               scan_in_buffer_0 (BUFx2_ASAP7_75t_R) 43.2 ps
                               u_engine_gate.u_icg (ICGx5_ASAP7_75t_R) 41.1 ps
   shift_SS_hold     +14.6 ps  u_ldpc_decoder.u_sequencer.queue[2][31]$_SDFFCE_PN0P_ to u_ldpc_decoder.u_sequencer.queue[1][17]$_SDFFCE_PN0P_
                               clkbuf_leaf_79_engine_clk_regs (BUFx8_ASAP7_75t_L) 122.1 ps
                               u_ldpc_decoder.u_sequencer.queue[2][31]$_SDFFCE_PN0P_ (SDFHx1_ASAP7_75t_L) 91.8 ps
                               clock_delay_1489 (BUFx2_ASAP7_75t_L) 67.3 ps
   shift_FF_setup  +2343.5 ps  u_cfg_port.request_wdata[31]$_DFF_P_ to scan_lockup_0
                               u_cfg_port.request_wdata[31]$_DFF_P_ (SDFHx1_ASAP7_75t_L) 36.0 ps
                               clkbuf_0_cfg_clk (BUFx12_ASAP7_75t_L) 21.2 ps
                               u_cfg_port.u_hold_gate.u_icg_clone_3 (ICGx5_ASAP7_75t_R) 20.8 ps
   shift_FF_hold      +5.3 ps  u_ldpc_decoder.u_write.lane_address[0]$_DFFE_PP_ to u_ldpc_decoder.u_write.stage_address[0]$_DFFE_PP_
                               clock_delay_1557 (BUFx2_ASAP7_75t_L) 50.0 ps
                               u_ldpc_decoder.u_write.lane_address[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) 49.3 ps
                               clkbuf_2_2_1_engine_clk_regs (BUFx12_ASAP7_75t_L) 25.6 ps

Global route of f14 (5_route_global.log): no overflow on any layer; M2 35.27%, M3 30.26%, M4
21.99%, M5 11.10%, M6 14.01%, M7 2.06% of the resources used, 1,335,018 um of wire.

Own checks on the final database (``make own-checks`` with the final database for both):
scan shift passed (8 chains of 2,576 to 2,577 flops, 1 lockup latch), the four-state reset
check passed, SLVT 5.02% of 123,858 cells, utilization 54.95% (18,450.9 um2; passes, limit
55.0%), outline 1.2000:1, clock skew 74.6 ps over 20,533 registers with insertion 500.3 to
574.9 ps at SS (mean 526.7 ps) and 500.8 to 550.3 ps at the SRAM clock pins.

Checks of that sign-off run that had ended when this was written: slack 36 of 36 items passed
(1,925 s), electrical 13 of 13 (1,923 s), power 4 of 4 (2,065 s; its notes: activity from a
run without cell delays, so glitch power is left out, and the SRAMs' power is the
specification's assumption). placement, routing, clocks and ir had not ended. This is not a
full sign-off and gives no verdict.

Later in the same run placement passed 4 of 4 items (2,740 s). The own checks all passed
(``OWN CHECKS PASSED``); the idle power check read 1.288 mW idle against 61.052 mW at full load
(2.1%, TT, extracted, 100.0% of pins annotated), and the clock network (4,991 cells with
their clock nets) 16.672 mW at full load (27.3% of the standard cells) and 0.818 mW idle.
clocks then passed 16 of 16 items (3,523 s) and ir 2 of 2 (4,255 s). routing had not ended
when this record was last written.
