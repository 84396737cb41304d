Runs
====

Each row is a run that decided something; its record is beside this file.
Slack is the worst over the corners the run timed, in ps; TNS in ps; area is
the cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - First synthesis, 4 taps (01)
     - lane
     - synthesis
     -
     -
     -
     -
     -
     - 4,454
   * - First synthesis, 3 taps (01)
     - lane
     - synthesis
     -
     -
     -
     -
     -
     - 3,964
   * - Trial placement, 4 taps (02)
     - lane
     - repair
     - -9.2
     - -4,456
     -
     -
     -
     - 5,224
   * - Trial placement, 4 taps (02)
     - top
     - repair
     - -9.4
     - -18,302
     -
     -
     -
     - 47,423
   * - Trial placement, 3 taps (02)
     - lane
     - repair
     - -10.2
     - -4,464
     -
     -
     -
     - 4,729
   * - Reset from unknown, synthesized netlists (04)
     - top
     - synthesis
     -
     -
     -
     -
     -
     -
   * - First routed layout (03)
     - lane
     - GDS
     - +17.9
     - 0
     - +9.0
     - 0
     - 0
     - 4,774
   * - First routed layout (03)
     - top
     - GDS
     - +10.3
     - 0
     - +9.3
     - 0
     - 0
     - 46,278
   * - Lane at 62% (05)
     - lane
     - GDS, whole sign-off PASS
     - +15.6
     - 0
     - +9.9
     - 0
     - 0
     - 4,767
   * - Top on the 62% lanes (05)
     - top
     - GDS, whole sign-off OPEN
     - +15.3
     - 0
     - +9.9
     - 0
     - 0
     - 43,197
   * - Port band, BUFx4 in rows 0 to 7 (08)
     - top
     - global route
     - +5.0
     - 0
     - +10.2
     - 0
     -
     - 43,506
   * - Port band, BUFx4f in rows 0 to 7 (08)
     - top
     - GDS, IR drop failed
     - +9.8
     - 0
     - +9.8
     - 0
     - 0
     - 43,555
   * - Port band, BUFx4f in rows 1 to 8 (08)
     - top
     - GDS, whole sign-off
     - +13.2
     - 0
     - +5.3
     - 0
     - 0
     - 43,618
   * - Closing run, 50e7e41 (09)
     - lane
     - GDS, whole sign-off PASS
     - +30.8
     - 0
     - +9.2
     - 0
     - 0
     - 4,767
   * - Closing run, 50e7e41 (09)
     - top
     - GDS, whole sign-off PASS
     - +13.2
     - 0
     - +5.3
     - 0
     - 0
     - 43,618
   * - Lane testbench on its own ports, function checks (10)
     - lane
     - RTL, mutants 30 of 30 and 20 of 20
     -
     -
     -
     -
     -
     -
   * - Hand-off SDC on the closing run's build, clean sessions (11)
     - lane
     - hand-off SDC, 6 of 6 figures within 1 ps
     - +31.0
     - 0
     - +9.1
     -
     -
     -
   * - Hand-off SDC on the closing run's build, clean sessions (11)
     - top
     - hand-off SDC, 3 of 6 figures within 1 ps
     - +9.1
     - 0
     - +5.0
     -
     -
     -
   * - Trial at 800 ps, scan budgets of 857 ps (12)
     - lane
     - GDS, flow's timing
     - +13.3
     - 0
     - +9.4
     - 0
     - 0
     - 4,765
   * - Trial at 800 ps, scan budgets of 857 ps (12)
     - top
     - GDS, flow's timing
     - -15.0
     - -15
     - +10.3
     - 0
     - 0
     - 43,539
   * - 1.25 GHz grade, first run (12)
     - lane
     - GDS, whole sign-off, all but record
     - +31.1
     - 0
     - +9.2
     - 0
     - 0
     - 4,766
   * - 1.25 GHz grade, first run (12)
     - top
     - GDS, whole sign-off, all but record and levels
     - +10.8
     - 0
     - +8.4
     - 0
     - 0
     - 43,550
   * - Release 1.0.1, 67f8e9c (13)
     - lane
     - GDS, whole sign-off PASS
     - +30.8
     - 0
     - +9.2
     - 0
     - 0
     - 4,767
   * - Release 1.0.1, 67f8e9c (13)
     - top
     - GDS, whole sign-off PASS, hand-off SDC 48 of 48
     - +13.2
     - 0
     - +5.3
     - 0
     - 0
     - 43,618
   * - Release 1.1, 4633ea2, 1.25 GHz grade (14)
     - lane
     - GDS, whole sign-off PASS
     - +31.1
     - 0
     - +9.2
     - 0
     - 0
     - 4,766
   * - Release 1.1, 4633ea2, 1.25 GHz grade (14)
     - top
     - GDS, whole sign-off PASS
     - +10.8
     - 0
     - +8.4
     - 0
     - 0
     - 43,550
   * - ECO1, release 1.2, bc18c2b (15, 16)
     - lane ECO
     - GDS, whole sign-off PASS, release bars PASS
     - +30.8
     - 0
     - +9.2
     - 0
     - 0
     - 4,769
   * - ECO1, release 1.2, bc18c2b (15, 16)
     - top ECO
     - GDS, whole sign-off PASS, hand-off SDC 48 of 48
     - +13.2
     - 0
     - +5.4
     - 0
     - 0
     - 43,638
   * - ECO1 clock leaves fixed, releases 1.2.1 and 1.3, f62033d (17, 19)
     - lane ECO
     - GDS, whole sign-off PASS, release bars PASS
     - +30.8
     - 0
     - +9.1
     - 0
     - 0
     - 4,769
   * - ECO1 clock leaves fixed, releases 1.2.1 and 1.3, f62033d (17, 19)
     - top ECO
     - GDS, whole sign-off PASS, release bars PASS, hand-off SDC 48 of 48
     - +13.2
     - 0
     - +5.4
     - 0
     - 0
     - 43,634
   * - ECO1 on the 1.25 GHz grade, release 1.3, f62033d (18, 19)
     - lane ECO
     - GDS, whole sign-off PASS, release bars PASS
     - +31.1
     - 0
     - +9.2
     - 0
     - 0
     - 4,768
   * - ECO1 on the 1.25 GHz grade, release 1.3, f62033d (18, 19)
     - top ECO
     - GDS, whole sign-off PASS, release bars PASS, hand-off SDC 48 of 48
     - +11.0
     - 0
     - +9.0
     - 0
     - 0
     - 43,568
   * - Release 1.4, spare cells, 1.1667 GHz grade, 851caec (20)
     - lane
     - GDS, whole sign-off PASS, release bars PASS
     - +34.1
     - 0
     - +10.2
     - 0
     - 0
     - 4,764
   * - Release 1.4, spare cells, 1.1667 GHz grade, 851caec (20)
     - top
     - GDS, whole sign-off PASS, release bars PASS
     - +0.9
     - 0
     - +7.0
     - 0
     - 0
     - 3,494
   * - Release 1.4, spare cells, 1.1667 GHz grade, 851caec (20)
     - lane ECO
     - GDS, whole sign-off PASS, release bars PASS
     - +33.7
     - 0
     - +10.4
     - 0
     - 0
     - 4,766
   * - Release 1.4, spare cells, 1.1667 GHz grade, 851caec (20)
     - top ECO
     - GDS, whole sign-off PASS, release bars PASS
     - +12.1
     - 0
     - +8.8
     - 0
     - 0
     - 3,524
   * - Release 1.4, spare cells, 1.25 GHz grade, 851caec (20)
     - lane
     - GDS, whole sign-off PASS, release bars PASS
     - +28.6
     - 0
     - +8.5
     - 0
     - 0
     - 4,758
   * - Release 1.4, spare cells, 1.25 GHz grade, 851caec (20)
     - top
     - GDS, whole sign-off PASS, release bars PASS
     - +7.4
     - 0
     - +9.9
     - 0
     - 0
     - 3,720
   * - Release 1.4, spare cells, 1.25 GHz grade, 851caec (20)
     - lane ECO
     - GDS, whole sign-off PASS, release bars PASS
     - +28.6
     - 0
     - +8.4
     - 0
     - 0
     - 4,760
   * - Release 1.4, spare cells, 1.25 GHz grade, 851caec (20)
     - top ECO
     - GDS, whole sign-off PASS, release bars PASS
     - +7.3
     - 0
     - +9.9
     - 0
     - 0
     - 3,745
   * - Release 1.4.1, second clean run, 58947bb, 1.1667 GHz grade (21)
     - lane
     - GDS, whole sign-off PASS, release bar PASS
     - +35.7
     - 0
     - +8.9
     - 0
     - 0
     - 4,757
   * - Release 1.4.1, second clean run, 58947bb, 1.1667 GHz grade (21)
     - top
     - GDS, whole sign-off PASS, release bar PASS
     - +17.2
     - 0
     - +8.6
     - 0
     - 0
     - 3,504
   * - Release 1.4.1, second clean run, 58947bb, 1.1667 GHz grade (21)
     - lane ECO
     - GDS, whole sign-off PASS, release bar PASS
     - +22.4
     - 0
     - +8.9
     - 0
     - 0
     - 4,759
   * - Release 1.4.1, second clean run, 58947bb, 1.1667 GHz grade (21)
     - top ECO
     - GDS, whole sign-off PASS, release bar not finished (passed in 1.5)
     - +17.2
     - 0
     - +8.6
     - 0
     - 0
     - 3,520
   * - Release 1.4.1, second clean run, 58947bb, 1.25 GHz grade (21)
     - lane
     - GDS, whole sign-off PASS, release bar PASS
     - +28.6
     - 0
     - +9.5
     - 0
     - 0
     - 4,755
   * - Release 1.4.1, second clean run, 58947bb, 1.25 GHz grade (21)
     - top
     - GDS, whole sign-off PASS, release bar PASS
     - +7.7
     - 0
     - +8.8
     - 0
     - 0
     - 3,466
   * - Release 1.4.1, second clean run, 58947bb, 1.25 GHz grade (21)
     - lane ECO
     - GDS, whole sign-off PASS, release bar not finished (passed in 1.5)
     - +28.6
     - 0
     - +9.8
     - 0
     - 0
     - 4,758
   * - Release 1.4.1, second clean run, 58947bb, 1.25 GHz grade (21)
     - top ECO
     - GDS, whole sign-off PASS, release bar not finished (passed in 1.5)
     - +4.5
     - 0
     - +9.4
     - 0
     - 0
     - 3,483
   * - Release 1.5, 0de1eed, 1.1667 GHz grade (22)
     - lane
     - rebuilt byte for byte, whole sign-off PASS (bar of 1.4.1 stands)
     - +35.7
     - 0
     - +8.9
     - 0
     - 0
     - 4,757
   * - Release 1.5, 0de1eed, 1.1667 GHz grade (22)
     - top
     - rebuilt byte for byte, whole sign-off PASS (bar of 1.4.1 stands)
     - +17.2
     - 0
     - +8.6
     - 0
     - 0
     - 3,504
   * - Release 1.5, 0de1eed, 1.1667 GHz grade (22)
     - lane ECO
     - rebuilt byte for byte, whole sign-off PASS (bar of 1.4.1 stands)
     - +22.4
     - 0
     - +8.9
     - 0
     - 0
     - 4,759
   * - Release 1.5, 0de1eed, 1.1667 GHz grade (22)
     - top ECO
     - rebuilt byte for byte, whole sign-off PASS, release bar PASS
     - +17.2
     - 0
     - +8.6
     - 0
     - 0
     - 3,520
   * - Release 1.5, 0de1eed, 1.1667 GHz grade (22)
     - top ECO2
     - GDS in metal alone, whole sign-off PASS, release bar PASS
     - +17.1
     - 0
     - +8.6
     - 0
     - 0
     - 3,520
   * - Release 1.5, 0de1eed, 1.25 GHz grade (22)
     - lane
     - rebuilt byte for byte, whole sign-off PASS (bar of 1.4.1 stands)
     - +28.6
     - 0
     - +9.5
     - 0
     - 0
     - 4,755
   * - Release 1.5, 0de1eed, 1.25 GHz grade (22)
     - top
     - rebuilt byte for byte, whole sign-off PASS (bar of 1.4.1 stands)
     - +7.7
     - 0
     - +8.8
     - 0
     - 0
     - 3,466
   * - Release 1.5, 0de1eed, 1.25 GHz grade (22)
     - lane ECO
     - rebuilt byte for byte, whole sign-off PASS, release bar PASS
     - +28.6
     - 0
     - +9.8
     - 0
     - 0
     - 4,758
   * - Release 1.5, 0de1eed, 1.25 GHz grade (22)
     - top ECO
     - rebuilt byte for byte, whole sign-off PASS, release bar PASS
     - +4.5
     - 0
     - +9.4
     - 0
     - 0
     - 3,483
   * - Release 1.5, 0de1eed, 1.25 GHz grade (22)
     - top ECO2
     - GDS in metal alone, whole sign-off PASS, release bar PASS
     - +4.9
     - 0
     - +9.4
     - 0
     - 0
     - 3,483
   * - Release 1.6, 1.1667 GHz grade (23)
     - lane ECO3
     - functional ECO on the ECO1 lane, whole sign-off PASS, release bar PASS
     - +22.4
     - 0
     - +8.9
     - 0
     - 0
     - 4,760
   * - Release 1.6, 1.1667 GHz grade (23)
     - top ECO3
     - functional ECO on the ECO2 top, whole sign-off PASS, release bar PASS
     - +17.2
     - 0
     - +8.6
     - 0
     - 0
     - 3,524
   * - Release 1.6, 1.25 GHz grade (23)
     - lane ECO3
     - functional ECO on the ECO1 lane, whole sign-off PASS, release bar PASS
     - +28.6
     - 0
     - +9.8
     - 0
     - 0
     - 4,758
   * - Release 1.6, 1.25 GHz grade (23)
     - top ECO3
     - functional ECO on the ECO2 top, whole sign-off PASS, release bar PASS
     - +4.8
     - 0
     - +9.4
     - 0
     - 0
     - 3,487
