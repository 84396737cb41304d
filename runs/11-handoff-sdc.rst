Hand-off SDC
============

``make handoff`` delivered the project's own SDC, and those source the
sign-off command's Tcl file for the port budgets (``at_mean_arrival``). Chip
integration has neither that file nor its path, so the delivered SDC did not
load there. We now write the delivered SDC from a timing session on the
routed level and check it in a clean session against sign-off's figures
(integration notes, "Hand-off constraints"). The flow, the layouts and the
project's SDC did not change.

The trial ran on a copy of the closing run's build (release 1.0, commit
50e7e41), kept outside the checkout. It wrote into a second folder outside the
checkout, with the four SDC of commit 50e7e41 (copied there and named by
``ppg_lane_SDC`` and the like) and 4 threads a session::

    make -f Makefile -f handoff.mk -o ... BUILD=RELEASE_BUILD \
        HANDOFF=TRIAL/handoff HANDOFF_LOGS=TRIAL/logs \
        SIGNOFF_DIR=RELEASE_BUILD/signoff THREADS=4 check-handoff-sdc

``RELEASE_BUILD`` stands for the copy of the release build and ``TRIAL`` for
the trial's own folder.

``-o`` named the final databases, SPEF, netlists and views, so that make
took them as they were and wrote nothing into the release's folders. The
four writing sessions took about 7 s each and the eight clean sessions 30 to
45 s each, run one after another.

Writing the SDC
---------------

The writing session loads ``final.odb``, the SS and FF libraries and the
final SPEF for both corners, sets ``clock_tree_built`` and reads the
project's SDC. Each ``at_mean_arrival`` then picks the register nearest the
mean arrival at both corners, and ``write_sdc`` writes the budget with that
register's clock pin as ``-reference_pin``. Two things had to be mended in
the written file:

* The forwarded clocks and ``clk_axi_out`` are created after the budgets,
  so they were left ideal. Sign-off propagates every clock after reading the
  SDC, and the session now does the same before writing.
* ``set_driving_cell`` was written with the SS library's name, which an FF
  session does not have. The library name is dropped, and the cell is found
  at either corner.

The written files are 0.36 to 0.97 MB. They were the same, apart from the
first lines, when written from the working tree's SDC with the speed grades
folded in.

Checking it
-----------

The first clean sessions ran in the router's timer, which read 2.2 ps less
than sign-off on the top's window and up to 20 ps off in the lane's shift
mode, even with sign-off's own SPEF::

    ppg_top func SS: setup slack 10.995 ps at tx_data2[263], sign-off 13.223 ps, 2.228 ps apart  FAIL (more than 1.0 ps)
    ppg_lane shift SS: setup slack 4442.506 ps at scan_out[1], sign-off 4462.244 ps, 19.738 ps apart  FAIL (more than 1.0 ps)

That timer gives no reconvergence credit for a clock port's driver and wire
(integration notes, "Window reports"). The check now runs in OpenSTA, which
gave sign-off's figures on the same files.

In each session the SDC loaded with every object found, and the constraints
that the timer held, written back in ns, equalled those that sign-off held
at the same mode and corner, apart from the reference pins (2,905 to 8,595
commands). The worst slacks, in ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Slack
     - Router's timer, sign-off's SPEF
     - OpenSTA, delivered SPEF
     - OpenSTA, sign-off's SPEF
     - Sign-off
   * - lane ``func`` SS
     - setup, hold
     - 30.85, 29.75
     - 31.00, 30.42
     - 30.85, 29.77
     - 30.85, 29.77
   * - lane ``func`` FF
     - hold
     - 9.08
     - 9.05
     - 9.08
     - 9.24
   * - lane ``shift`` SS
     - setup, hold
     - 4,442.51, 26.75
     - 4,461.85, 30.72
     - 4,462.39, 29.77
     - 4,462.24, 29.77
   * - lane ``shift`` FF
     - hold
     - 9.08
     - 9.05
     - 9.08
     - 9.24
   * - top ``func`` SS
     - setup, hold
     - 11.00, 16.94
     - 9.14, 19.16
     - 13.22, 19.22
     - 13.22, 19.22
   * - top ``func`` FF
     - hold
     - 6.93
     - 5.03
     - 6.98
     - 5.34
   * - top ``shift`` SS
     - setup, hold
     - 4,122.83, 22.81
     - 4,131.31, 22.71
     - 4,122.80, 22.82
     - 4,122.80, 22.82
   * - top ``shift`` FF
     - hold
     - 7.47
     - 9.10
     - 7.45
     - 6.57

``make check-handoff-sdc`` as delivered ends ``25 passed, 3 failed``::

    ppg_top func SS: setup slack 9.137 ps at u_store.address[1]$_DFFE_PP_/D, sign-off 13.223 ps, 4.086 ps apart  FAIL (more than 1.0 ps)
    ppg_top shift SS: setup slack 4131.311 ps at scan_out[6], sign-off 4122.799 ps, 8.512 ps apart  FAIL (more than 1.0 ps)
    ppg_top shift FF: hold slack 9.096 ps at u_lane2/scan_in[3], sign-off 6.573 ps, 2.523 ps apart  FAIL (more than 1.0 ps)

The three misses come from the SPEF. The delivered SPEF is the router's
extraction and sign-off extracts the layout again, and the two differ (the
root net of ``clk_axi`` carries 1.35 fF in the first and 1.18 fF in the
second). With sign-off's SPEF (``HANDOFF_PARASITICS=signoff``) every SS
figure equals sign-off's within 0.15 ps, and that run ends
``27 passed, 1 failed``::

    ppg_top func FF: hold slack 6.984 ps at u_store.stage_data[47]$_SDFFE_PP0P_/SI, sign-off 5.337 ps, 1.647 ps apart  FAIL (more than 1.0 ps)

This one comes from the reference pin. Sign-off picks the register nearest
the mean at each corner alone (``u_bcast0.pat_data[154]`` at SS,
``u_bcast0.pat_data[80]`` at FF), the delivered SDC one for both
(``u_bcast1.pat_data[10]``). Measured on sign-off's SPEF, no register of the
top's ``clk_core`` is within 1 ps of the mean at both corners: the nearest is
0.93 ps early at SS and 1.05 ps late at FF, and ``pat_data[10]`` is 0.60 ps
early and 1.41 ps late. With ``pat_data[80]`` put in by hand the run gave
sign-off's 5.337 ps exactly. In the lane the chosen registers are within
0.13 ps of the mean at both corners.

Bad inputs
----------

``make check-handoff-sdc-bad`` ends ``3 passed, 0 failed``, each run failing
as it should::

    sourced.log: ppg_lane func SS: SDC reads no other file  FAIL (source /opt/signoff/sdc.tcl)
    window_budget.log: ppg_lane func SS: setup slack 25.998 ps at tx_data[582], sign-off 30.845 ps, 4.847 ps apart  FAIL (more than 1.0 ps)
    figure_missing.log: ppg_lane func SS: setup slack  FAIL (sign-off's report has no setup_slack_func_SS_ns)

The first reads the project's own SDC, the second a copy of the delivered one
with the late window budget of ``tx_data[582]`` moved from -75 to -70 ps
(``tests/checks/handoff_window_budget.sed``), which also fails the
comparison with sign-off's constraints, and the third a copy of sign-off's
report without the figure.

Second attempt: sign-off's extraction, one corner a file
-------------------------------------------------------

Both causes were taken at their source:

* The delivered SPEF is now extracted from the final DEF by OpenROAD with the
  kit's rules, after giving the cut layers the resistances of the kit's RC
  settings (``flow/extract.tcl``). For the lane it equals sign-off's
  ``parasitics/SS.spef`` line for line apart from the header. The router's
  extraction still writes the timing views, so the lanes' Liberty and every
  layout stay as they were.
* The SDC is written once for each corner, from a session with only that
  corner's libraries and the delivered SPEF, so each reference pin is the
  one that sign-off takes at that corner.

The check now also times TT, and setup at FF. On the same build (release
1.0's layouts, rebuilt by the current scripts into identical final DEF and
netlists) against the closing run's sign-off reports, ``make
check-handoff-sdc`` ended ``48 passed, 0 failed`` (four items a session:
the SDC loads, the constraints equal sign-off's, the worst setup and the
worst hold slack). The seven of the 24 slacks that differ by more than
0.001 ps::

    ppg_lane func FF: hold slack 9.152 ps at u_input.data_q[156]$_DFF_P_/D, sign-off 9.244 ps, 0.092 ps apart  pass
    ppg_lane shift FF: setup slack 4584.755 ps at scan_out[1], sign-off 4584.560 ps, 0.195 ps apart  pass
    ppg_lane shift FF: hold slack 9.152 ps at u_input.data_q[156]$_DFF_P_/D, sign-off 9.244 ps, 0.092 ps apart  pass
    ppg_lane shift SS: setup slack 4462.312 ps at scan_out[1], sign-off 4462.244 ps, 0.068 ps apart  pass
    ppg_lane shift TT: setup slack 4539.692 ps at scan_out[1], sign-off 4539.896 ps, 0.204 ps apart  pass
    ppg_top func FF: hold slack 5.479 ps at u_store.stage_data[47]$_SDFFE_PP0P_/SI, sign-off 5.337 ps, 0.142 ps apart  pass
    ppg_top shift FF: hold slack 6.646 ps at u_store.stage_data[47]$_SDFFE_PP0P_/SI, sign-off 6.573 ps, 0.073 ps apart  pass

The top's ``func`` SS setup at ``tx_data2[263]`` is among the other 17
(13.223 ps against 13.223 ps). The bad inputs failed again, the window
budget by 5.000 ps (25.845 against 30.845 ps). The release 1.0.1 run gave
the same 24 figures against its own sign-off reports.

Open
----

* The lane's timing views still rest on the router's extraction. The lane's
  own figures read up to 0.65 ps apart from sign-off's with it (first table),
  which the check does not see, since the top is judged with the same views
  that sign-off reads.
