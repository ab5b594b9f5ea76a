run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
r01_synth,2026-12-22,2c27139,synthesis,+2.1 (estimate),0,,,,53220,33579,first synthesis at SS; LANES kept at 8
r02_place,2026-12-22,2c27139,global route,-118.6,-132.8,,0,,54487,,test_mode paths timed as functional; register paths +5.4 ps
r03_cts_trials,2026-12-23,3c6c95d,detailed route,+96 (sign-off),0,-257 to +8,0,0,64259,11318,SRAM clock pins off the tree with their own buffers; see r03_clock_tree.rst
r04_signoff,2026-12-23,3c6c95d,sign-off,+123.6,0,+7.8 func FF; -124 shift SS,0,995 (grid vias),64258,11317,"first whole sign-off: FAIL on shift hold, grid DRC, one bench run on netlists"
r05_signoff,2026-12-23,3bffa3d,sign-off,+109.5,0,+11.1 (FF),0,0,65254,11391,whole sign-off: SIGNOFF PASS after the shift-hold and grid fixes
r07_mutant_tests,2026-12-23,392ce7a,bench and own checks,,,,,,,,"mutants 27 of 30 after the backpressure rounds; port-rules check for the three port-invisible survivors; stager wait bound corrected to ten cycles"
r08_signoff,2026-12-23,05dd8ce,sign-off,+109.5,0,+11.1 (FF),0,0,65254,11391,"whole sign-off: SIGNOFF PASS, lock included; mutants 27 of 30"
r09_signoff,2026-12-23,6da4ca7,sign-off,+109.5,0,+11.1 (FF),0,0,65254,11391,"whole sign-off: SIGNOFF PASS, lock included; coverage 100% lines and branches"
r10_hold_clock_tree,2026-12-23,57e9f24,sign-off timing only,+122.1,0,+7.0 (FF),0,,59130,11000,"chains ordered by clock leaf after the tree, tree skew limit 20 ps, hold repair of missed ends only: 2,751 hold buffers against 9,389"
r11_power,2026-12-23,6da4ca7,power on r09's layout,,,,,,,,"project power reconciled with sign-off (22.57 against 22.79 mW over the whole run); glitches +16% at two passes"
r12_signoff,2026-12-23,c976129,sign-off,+122.1,0,+7.0 (FF),0,0,59130,11000,"make signoff from a fresh clone: SIGNOFF PASS, lock with the die area goal, rebuilt views and faults"
r13_release,2026-12-23,1721f34,release,+122.1,0,+7.0 (FF),0,0,59130,11000,"release 1.0: make signoff from a fresh clone and signoff run --release both passed; DRC seeds 2 to 5 clean"
r14_power_recovery,2026-12-23,017c034,routed layout and power,+130.7 (flow),0,+8.1 (flow),0,,60573,10841,"tree of BUFx2 to BUFx8 with the 20 ps limit and gates for 472 free-clock registers: two passes 25.668 mW (29.743), one pass 55.7%, idle 1.555 mW"
r15_signoff,2026-12-23,017c034,sign-off,+137.0,0,+6.4 (FF),0,0,60573,10841,"make signoff from a fresh clone: SIGNOFF PASS with lock, goals, rebuilt views and 13 faults; DRC seeds 2 to 10 clean"
r16_release,2026-12-23,48d5c99,release,+137.0,0,+6.4 (FF),0,0,60573,10841,"release 1.1: make signoff from a fresh clone and signoff run --release (31 checks, faults 14/14) both passed; CI passed"
r17_eco,2026-12-23,e36d187,ECO on the routed layout,+130.7 (paths),0,+8.1 (paths),0,0,60576,10841,"release 1.1 rebuilt (SHA-256 b81dd8e6...) and patched: 4 cells added, 1 swept, 14 nets rerouted; replay with delays 30.359 / 16.880 / 1.555 mW, zero delay unchanged; DRC seeds 2 to 7 clean"
r18_signoff,2026-12-24,f5577ea,sign-off,+137.0,0,+6.4 (FF),0,0,60576,10841,"signoff run --record on the ECO layout: SIGNOFF PASS, frozen against release 1.1 (4 added, 1 removed, 0 resized or moved, 16 nets rerouted), 15 faults; DRC seeds 2 to 10 clean; CI passed"
r19_release,2026-12-24,1801e40,release,+137.0,0,+6.4 (FF),0,0,60576,10841,"release 1.2: make signoff from a fresh clone (start and ECO DEFs equal to r17) and signoff run --release (32 checks, faults 16/16) both passed"
r20_signoff,2026-12-24,ecce280,sign-off,+120.1,0,+6.4 (FF),0,0,61965,10987,"release 1.3 layout with 73 spare clusters: signoff run --record SIGNOFF PASS (30 checks, 15 faults); power 25.740 / 14.272 / 1.641 mW, with delays 30.460 / 16.848 / 1.641 mW; worst spare reach 21.2 um"
r21_release,2026-12-24,41b1a3d,release,+120.1,0,+6.4 (FF),0,0,61965,10987,"release 1.3: make signoff from a fresh clone (DEF equal to r20) and signoff run --release (31 checks, faults 16/16, the tool: row on DRC windows noted) both passed"
r22_eco,2026-12-24,4d58285,ECO and sign-off,+120.1,0,+6.4 (FF),0,0,61965,10987,"release 1.4: metal-only ECO on release 1.3 (6 spares in c69 to c71, 18 nets rerouted on M2 to M6); signoff run eco/stall_saturate/signoff.toml --record SIGNOFF PASS (31 checks, faults 17/17, goals 8/8, frozen 0/0/0/0 cells); power 25.740 / 14.272 / 1.641 mW"
r23_release,2026-12-24,653c109,release,+120.1,0,+6.4 (FF),0,0,61965,10987,"release 1.4: make signoff from fresh clones (release 1.3 and ECO DEFs equal to r20 and r22) and signoff run eco/stall_saturate/signoff.toml --release (32 checks, faults 18/18) passed on 943325c and 653c109; 5d36ab3 failed fault model_underived; DRC seeds 3 5 9 12 13 clean, 9 of the ECO's 13 windows; CI passed"
r24_closure,2026-12-24,08cc235,placement to route at 1.0 GHz,+74.3,0,+6.2 (FF),0,0,62574,11045,"five layouts at 1,000 ps (r24a to r24e): synthesis at the new period, setup repair to 50 ps, the stager's ready path shortened, spares after the improved placement, release 1.4's pins; sign-off timing +33.1, +41.3, +78.4, +72.1 and +74.3 ps; flow's final report +61.8 ps on r24e"
r25_signoff,2026-12-25,4ab767f,sign-off,+74.3,0,+6.2 (FF),0,0,62574,11045,"make signoff SIGNOFF_ARGS=--record on r24e: SIGNOFF PASS (30 checks, faults 16/16), formal and own checks passed, make power stopped on a power report being edited; power on r24e 28.800 / 15.974 / 1.743 mW at 1.0 GHz and 25.935 / 14.390 / 1.583 mW at 900 MHz, with delays 33.733 / 18.691 / 1.743 mW"
r26_release,2026-12-25,3e5ebbb,release,+74.3,0,+6.2 (FF),0,0,62574,11045,"release 1.5: make signoff from a fresh clone of 3e5ebbb (55 min; DEF equal to r25, views equal to the committed copies; formal, own checks and power at both grades passed) and signoff run signoff/sed.toml --release (31 checks, faults 17/17) passed; a first try's verdict was lost when its machine was shut down; DRC seeds 3 5 9 12 clean, 294 of 720 windows with the default draw"
r27_constraint_check,2026-12-25,a0aebc0,placement,,,,,,,,"flow constraint check without exemptions: raw check_setup has no finding at floorplan or placement; floorplan, grid, pins and placement DEFs equal to those of the old scripts, routed DEF equal to release 1.5 (eae04e76...); make constraints-fault: the floorplan stage stops on constraints without the output delays of llr_ready, which the old check let pass; CI passed"
r28_drc_draws,2026-12-25,a0aebc0,drc,,,,,0,,,"tool: row sed:drc:windows tried again under signoff 1.6d on release 1.5's layout: default draw and seeds 1 to 6, 9 and 12 clean, 333 of 720 windows covered (the r26 five again give 294)"
