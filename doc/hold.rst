Hold check
==========

nextpnr-ecp5 0.11.1 reports setup slack and Fmax but does no hold check.
``scripts/pnr/check_hold.py`` checks hold on every path whose launch and
capture clock are the same net, from the outputs of one routed run. Paths
between two clocks are checked by ``make cdc-routed`` (see
``clock_crossings.rst``) and are only counted here.

Method
------

For every endpoint in the detailed net timings of the report, nextpnr gives
the launch event, the capture event and the arrival time as a range
[low, high] from the launch clock edge. Clock network delays are not part of
that arrival, so they are added from the routed insertion delay of each clock
pin. The hold slack of an endpoint is

``slack = arrival_low + launch_insertion - capture_insertion - hold_time - reference``

The launch insertion is that of the driving flip-flop's clock pin. When the
net is driven through logic, a memory or an I/O cell, the smallest insertion
delay of the clock is taken, which can only lower the slack. The reference is
the capture edge at or before the launch edge, worked out by
``windows`` in ``scripts/ooc/check_crossings.py``.

nextpnr puts the routed delay of the clock net, from its driver to the
launching register, into every arrival it reports. A clock driven by a global
buffer (DCCA) has no routed delay on the global network, so the arrival holds
none of its insertion and the launch insertion is added as above. A clock on
general routing already has the launching register's insertion in the arrival,
so the check adds none and the slack is
``arrival_low - capture_insertion - hold_time - reference``. The check finds the
driver of each clock net in the routed netlist and lists the clocks it takes as
on general routing. Every clock of the design is on a global network
(``clocks_resets.rst``), but the USB clock was not in the release run of
``3720e7b``, where this rule finds the 9 and 17 hold failures of seeds 1 and 5
(``runs/release.md``).

.. list-table:: Hold reference
   :header-rows: 1

   * - Launch edge
     - Capture edge
     - Reference
   * - posedge
     - posedge
     - 0
   * - negedge
     - negedge
     - 0
   * - posedge
     - negedge
     - minus half the period
   * - negedge
     - posedge
     - minus half the period

The period is the constraint that the report gives for the clock, and can be
set with ``--period NAME=NS``. It is needed only for a clock that launches on
one edge and captures on the other. An endpoint reached on more than one pair
of edges is counted once, with its worst slack.

Hold figures
------------

Hold times are taken from the Trellis timing database for speed grade 7
(``/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json``), at the
largest of the three values it gives for a pin.

.. list-table::
   :header-rows: 1

   * - Endpoint cell
     - Database entry
   * - ``TRELLIS_FF`` (DI, M, CE, LSR)
     - ``SLOGICB`` (DI0, M0, CE, LSR)
   * - ``DP16KD``
     - ``DP16KD`` of the cell's ``REGMODE_A`` and ``REGMODE_B``
   * - ``TRELLIS_COMB`` in DPRAM mode (WAD0 to WAD3, WD, WRE)
     - ``SDPRAME``, the larger of WD0 and WD1 for WD
   * - ``IOLOGIC``, ``SIOLOGIC`` in mode ``IREG_OREG``
     - the largest of ``IOLOGIC:MODE=IREG``, ``OREG`` and ``TSREG`` for the pin
   * - ``IOLOGIC`` in mode ``IDDRX1_ODDRX1``
     - ``IOLOGIC:MODE=IDDRX1F`` and ``ODDRX1F``

Not checked
-----------

An endpoint without a hold figure is listed as not checked, by cell type and
reason, and fails the check unless its type is named with
``--unchecked-kind TYPE``. The output repeats the accepted types, and a named
type with no unchecked endpoint also fails the check. Two groups remain on
this design:

* The TXDATA0 and TXDATA1 pins of the RGMII transmit DDR registers
  (``ODDRX1F``), for which the database has no setup or hold entry. The
  output gives their lowest arrival time for comparison.
* The DI pin of every input register in an I/O cell. nextpnr treats the pad
  input (INDD) as if it were launched by the register's own clock, so its
  arrival means nothing. These paths are covered by the input budgets of
  ``io_timing.rst``.

``make hold-routed`` names ``IOLOGIC`` and ``SIOLOGIC`` for these two groups
through ``HOLD_UNCHECKED``. Paths with no clock at one end (pad outputs and
asynchronous inputs) are counted and not checked. No derate is applied for
on-chip variation, and the clock insertion delays are those of nextpnr's own
delay model.

The check cannot run, and exits with status 2, when an input file is missing
or unreadable, the report has no detailed net timings, an endpoint is not in
the netlist, a clock net is not in the netlist, a clock or clock pin has no
insertion delay, or a mixed-edge clock has no period.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Inputs
     - Result
   * - ``make hold-routed HOLD_RUN=<run>``
     - ``pnr_report.json`` (``--detailed-timing-report``), ``routed.json``
       (``--write``) and ``clocks.json`` (``scripts/ooc/clock_sinks.py``) in the
       run folder, ``build/flow`` by default
     - ``hold.txt`` and ``hold.json`` in ``HOLD_OUT``, by default
       ``build/hold/<run>``, exit status 0 only if it passed
   * - ``make test-hold`` (in CI)
     - the cases in ``tests/cases/hold/cases.txt``
     - one line per case and ``hold: N passed, M failed``

The output gives, for each clock, its period, the number of endpoints, the
worst hold slack and the three worst endpoints, then the paths between clocks
per pair, the unchecked endpoints and a last line
``hold passed|failed: N endpoints on K clocks, F failures, U unchecked``.
``hold.json`` holds the verdict, the counts and the worst slack of each clock for
the release summary, or the error when the check could not run. It is deleted
before each run.

Each case is a hand-written report, netlist and insertion-delay file of a few
endpoints, with the exit status it must give (pass, fail or error) and texts
its output must hold. A variant (``case.variant``) uses the files of its case
except those it has itself, and an ``.args`` file adds options. The cases
cover a passing design on both half-cycle pairs and a distributed-RAM write
port, a short path and a late capture clock, a missing insertion delay, an
unchecked I/O register with and without its type named, a named type with
nothing unchecked, and a report without detailed net timings, an unknown
endpoint, a missing period and a missing file. Three more cover a clock on
general routing (a short path that must fail at -0.968 ns, a slower one that
passes), a design with a global and a general-routing clock, and a clock net
that the netlist does not name.

Results
-------

The routed runs of ``runs/full_pnr.md`` with the committed floorplan were checked
with ``make hold-routed`` on copies of their products, on the working tree of
``596e292`` (runs V, X and W through the dry run of ``make release``).

.. list-table::
   :header-rows: 1

   * - Run (seed)
     - Endpoints
     - Failures
     - Worst slack
     - Unchecked
   * - V (1)
     - 110,577
     - 0
     - 0.237 ns (``clk_core2x``)
     - 70
   * - X (2)
     - 110,577
     - 0
     - 0.237 ns (``clk_core2x``)
     - 70
   * - W (3)
     - 110,577
     - 0
     - 0.237 ns (``clk_core2x``)
     - 70

The worst endpoints of all three are block RAM data inputs (DIB) loaded on the
falling ``clk_core2x`` edge by the 2R1W wrappers' write words, at 0.465 ns.

The release run of ``d0c4994`` (``runs/release.md``) ran the check on each routed seed:
115,290 endpoints on the nine clocks, no failure and 70 unchecked. The worst slack is
0.372 ns (``clk_tx``) on seeds 4, 1 and 6, where every other clock has at least
0.400 ns, and 0.237 ns (``clk_rx2``) on seed 5.
