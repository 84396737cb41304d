Bintulu-PPG timing constraints
==============================

Each level has one SDC file per mode, ``func`` and ``shift``, in ``constraints/``.
The lane also has ``ppg_lane.views.sdc``, from which its timing views for the
top are written. Times are in ps and loads in fF, the units of the ASAP7
libraries. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF,
and every mode carries 5% early and late derates. The SRAM has a typical view
only, so its cell delays get 10% each way.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - ``func``
     - ``shift``
   * - ``clk_core``
     - both
     - 857 ps on its port
     - 10 ns on its port
   * - ``clk_axi``
     - top
     - ``clk_core`` divided by 2, on the clock mux output
     - not created, the mux passes ``clk_core``
   * - ``clk_axi_out``
     - top
     - ``clk_axi`` on its port
     - ``clk_core`` on its port
   * - ``tx_wclkK`` (lane: ``tx_wclk``)
     - both
     - 857 ps on its port
     - 10 ns on its port
   * - ``tx_fclkK`` (lane: ``tx_fclk``)
     - both
     - ``tx_wclkK`` on its port
     - ``tx_wclkK`` on its port

Setup uncertainty is 3% of each period (25.7 ps, or 51.4 ps on the
``clk_axi`` clocks) and hold uncertainty is 10 ps. In ``shift`` every clock
has 300 ps of setup uncertainty. ``scan_mode`` and ``scan_en`` are held low in
``func`` and high in ``shift``. The scan inputs of the flops keep their timing
arcs under case analysis, so shift paths are timed for hold in ``func`` as
well, and the flow repairs them there.

Port budgets at the top
-----------------------

The AXI, event and window budgets are the specification's. Those of the
resets and scan ports are our own.

* The AXI4-Lite ports have 940 ps in and out against ``clk_axi_out`` at its
  port, which is the divided clock as the fabric sees it. ``clk_axi_out``
  leaves from the leaf net of the ``clk_axi`` register nearest its port,
  through a buffer of its own, so its phase at the port is that of the AXI
  registers' clock. In the first routed top that is about 300 ps after
  ``clk_core`` at its port, at SS.
* ``trigger_in`` and ``marker_out`` have 385 ps against ``clk_core``.
* Each ``tx_dataK`` bit must reach its port within 75 ps of the ``tx_fclkK``
  edge that the same ``tx_wclkK`` edge produces. After uncertainty this leaves
  -65 to +49 ps.
* Resets are asynchronous. Each is bounded by one ``clk_core`` period from its
  port, with no outside share.
* Scan ports have 25% of the chain's clock period outside the block in
  ``func`` (215 ps) and half of it in ``shift`` (5 ns).

Budgets inside a partition count from the mean clock arrival at its
registers, so a port's budget does not depend on where its register sits in
the tree.

Lane budgets derived from the top
---------------------------------

Every lane port is driven from the top or read by it, so the lane's input and
output delays are the top's share of each path. The lane keeps the rest of the
period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Lane budget (max, min)
     - How it follows from the top
   * - ``pat_data``, ``pat_run``, ``pat_first``
     - ``clk_core``
     - 460, 0
     - A register-to-register path from the broadcast register. See below.
   * - ``cfg_*``, ``cfg_update``
     - ``clk_core``
     - 500, 0
     - The crossing into the shadow registers is bounded by one ``tx_wclk``
       period (857 ps). The top takes 500 ps from its register to the lane's
       pin, and the lane keeps 357 ps.
   * - ``cfg_ack``, ``sts_*``
     - ``tx_wclk``
     - 430, 0
     - The top bounds the crossing into its ``clk_axi`` synchronizers by
       1,714 ps. The lane keeps 401 ps from its register to the pin, and the
       top has over 1,200 ps for its wire.
   * - ``rst_core_n``, ``rst_wclk_n``
     - ``clk_core``
     - 400, 0
     - The top bounds ``rst_wclkK_n`` by 857 ps from its port. Its wire from
       the north pins to the lane's edge takes 400 ps, and the lane keeps
       457 ps to its synchronizers. The lanes' ``rst_core_n`` comes from a
       ``clk_core`` flop in the top, released one cycle after the register
       file, so in the top it is a register path to the lane's pin. The lane
       keeps the same share.
   * - ``scan_in``, ``scan_out``
     - chain clock
     - 365, 0 in ``func``, and half the period in ``shift``
     - The top's 215 ps outside the block plus 150 ps for its wire from the
       north pins to the lane.
   * - ``tx_data``
     - ``tx_fclk``
     - +75, -75 at the pin
     - The top's window. The top joins the lane's south pins to its own ports
       with short wires of equal length.

The broadcast path is the one that binds. Of the 857 ps period we set aside
25.7 ps of uncertainty and the 100 ps of skew allowed between the top and a
lane (23 ps of ``clk_core`` skew across the top and the lanes measured at SS
in the first routed layouts). The top then needs the broadcast register's
clock-to-output (about 90 ps) and its buffered wire down to the lane's north
edge, and the lane needs its wire to the input register and that register's
setup (about 42 ps). We give the top 460 ps counted from the lane's mean
clock arrival, which holds the skew, the clock-to-output and 270 ps of wire.
The lane keeps 857 - 460 - 25.7 = 371 ps. Both shares are far above what the placed wires
need, since the broadcast register sits directly above its lane and the input
register is in the lane's first band. The minimum of 0 means that the top must
not change the word before the lane's mean clock arrival. The lane repairs its
own skew and hold from there.

The bounded ports (``cfg_*``, ``cfg_update`` and the resets) take their input
delay against ``clk_core``, since ``clk_axi`` does not reach the lane and
rises with ``clk_core``. The delay has no reference pin, because the bound
ignores clock latency and a reference pin would add the tree's insertion
delay to the arrival.

In ``shift`` every port of both levels has half of the 10 ns period outside.
The 150 ps of top wire is not counted there, since it is small against the
period.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis`` on ``scan_mode`` and ``scan_en``
     - both levels, both modes
     - Low in ``func``, so that ``clk_axi`` is the divided clock, the
       forwarded-clock gates follow their enables and every scan flop takes
       its functional input. High in ``shift``, so that the chains shift and
       the gates are open.
   * - ``set_max_delay -ignore_clock_latency`` of one destination period and
       ``set_false_path -hold``
     - every crossing, both modes
     - ``clk_core`` to ``tx_wclk`` in the elastic buffer, ``clk_axi`` to each
       lane's shadow registers and update synchronizer, and each lane's status
       to the ``clk_axi`` synchronizers. Every such path is read only after a
       synchronizer has passed a Gray pointer or a toggle, so it needs a bound
       on its delay and no hold check. No clock groups are used.
   * - The same pair on every reset port
     - both levels, both modes
     - Resets are asynchronous and feed only reset synchronizers.
   * - ``set_multicycle_path 0 -setup`` and ``-1 -hold`` to ``tx_data``
     - both levels, ``func``
     - The window compares each bit with the ``tx_fclk`` edge that the same
       ``tx_wclk`` edge produces, for setup and hold alike. The two are
       different clocks, so no path inside one clock is changed.
   * - ``set_sense -type clock -positive`` on ``u_laneK/tx_fclk``
     - top, both modes
     - The lane's timing view gives ``tx_fclk`` an arc from each edge of
       ``tx_wclk``. The clock keeps only its own sense there, so each edge of
       ``tx_fclkK`` follows the same edge of ``tx_wclkK``. The SDC sets it
       only where ``u_laneK`` is a timing view. In the flat sessions of the
       own checks the lane is a netlist, ``u_laneK/tx_fclk`` is a module pin,
       and the clock reaches it through the lane's own clock gate and delay
       cells, which are positive unate, so the sense needs no constraint
       there and none is set.

There is no false path or multicycle path inside one clock.

Speed grades
------------

The block has two grades, built from the same SDC files. Each level's
functional SDC reads its periods, uncertainties and port budgets from the
grade's file in ``constraints/grades/``. Read on its own it takes the
1.1667 GHz grade (``1g1667.tcl``). The 1.25 GHz grade enters through
``ppg_lane_1g25.func.sdc`` and ``ppg_top_1g25.func.sdc``, which read
``1g25.tcl`` first. The ``shift`` constraints are the same for both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1667 GHz
     - 1.25 GHz
     - Source
   * - ``clk_core``, ``tx_wclkK``, ``tx_fclkK``
     - 857 ps
     - 800 ps
     - specification
   * - ``clk_axi``, ``clk_axi_out``
     - 1,714 ps
     - 1,600 ps
     - specification
   * - Setup uncertainty
     - 25.7 ps, 51.4 ps on ``clk_axi``
     - 24 ps, 48 ps on ``clk_axi``
     - specification (3%)
   * - AXI4-Lite in and out
     - 940 ps
     - 880 ps
     - specification (55% of ``clk_axi``)
   * - ``trigger_in``, ``marker_out``
     - 385 ps
     - 360 ps
     - specification (45% of ``clk_core``)
   * - Top scan ports in ``func``
     - 215 ps
     - 200 ps
     - 25% of the period
   * - Lane ``pat_*``, ``cfg_*``, ``cfg_ack`` and ``sts_*``, resets
     - 460, 500, 430, 400 ps
     - the same
     - the top's share
   * - Lane scan ports in ``func``
     - 365 ps
     - 350 ps
     - top scan budget plus 150 ps of wire

The top's shares of the lane's broadcast, configuration, status and reset
paths are a register's clock-to-output, the wire down to the lane and the
skew allowed between the levels. None of these scales with the period, so
they stay as in the 1.1667 GHz grade and the lane keeps the 57 ps less. The
lane's broadcast input keeps 800 - 460 - 24 = 316 ps, still far above what its
first band needs. The window stays at +/-75 ps, which leaves -65 to +51 ps
after uncertainty at 800 ps.

ECO1 constraints
----------------

Each ECO level has its own SDC per mode, ``ppg_lane_eco1.*.sdc`` and
``ppg_top_eco1.*.sdc``, which read the released files and add what their port
patterns miss. ``cfg_error`` matches the lane's ``cfg_*`` inputs and so takes
their 500 ps input budget, their one-period bound into ``tx_wclk`` and no
hold check, as ``cfg_update`` does. ``cfg_error_ack`` gets the 430 ps output
budget of ``cfg_ack``. The top has no new port, and its request and
acknowledge paths fall under the released bounds between ``clk_axi`` and each
``tx_wclkK``. The 1.25 GHz grade's ECO files, ``ppg_lane_1g25_eco1.func.sdc``
and ``ppg_top_1g25_eco1.func.sdc``, read ``1g25.tcl`` first and then the same
ECO files.

No constraint bounds the request's arrival at a lane against the write
pointer's, which decides whether an error lands in word i - 1, i or i + 1.
A bound that held at SS and FF alike would need delay cells on the request
path and would rest on the layout's clock insertions. The own check
``check-error-word`` times both arrivals flat on each ECO layout instead.

Timing views of the lane
------------------------

The top times each lane by its Liberty view. The views are written from
``ppg_lane.views.sdc``, which reads the functional constraints with two
changes.

* The port drivers are left out, because the top would count them a second
  time in every arc.
* ``tx_fclk`` is an output timed against ``tx_wclk`` rather than a generated
  clock. A view written with the generated clock has no arc from ``tx_wclk``
  to ``tx_fclk``, and the top could not trace ``tx_fclkK`` through the lane.

In the views, the paths to ``tx_data`` and to ``tx_fclk`` are separate arcs.
Unlike the lane's own timing, the top then gets no credit for the clock tree
that they share inside the lane, and the 5% derate on that tree is counted
against the window on both sides. With the 145 to 155 ps of ``tx_wclk``
insertion measured in the first routed lane, that costs at most about 15 ps
on each side. The lane's own window report and flat timing across both levels are
therefore the reference for the window.
