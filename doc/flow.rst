Build flow
==========

The flow synthesizes the image with yosys (``read_slang`` and
``synth_ecp5``), places and routes it with nextpnr-ecp5 for the
LFE5U-85F-8BG381, and packs the bitstream with ecppack. It lives in
``flow/flow.mk``, which the top Makefile includes and which also runs alone
with ``make -f flow/flow.mk``. Every output goes under ``$(BUILD)`` (default
``build``), and nothing there is committed.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Output under ``$(BUILD)``
   * - ``synth``
     - yosys on ``flow/synth.tcl``, a utilization summary against the
       device, ``flow/check_local_resets.py`` and
       ``flow/check_async_controls.py``
     - ``synth/brachiopod_top.json``, ``synth/stat.json``, ``synth/synth.log``
   * - ``pnr``
     - nextpnr-ecp5 with the pin file, ``SEED`` and ``PLACER``, then a table
       of every clock against its target
     - ``pnr/brachiopod_top.config``, ``pnr/report.json``, ``pnr/pnr.log``
   * - ``pack``
     - ecppack ``--compress``
     - ``pack/brachiopod_top.bit``
   * - ``seeds``
     - place and route on ``SEEDS`` (1 2 3 4) side by side, then one table
     - ``seed-N/``
   * - ``ooc``
     - one unit alone, out of context, with 120 MHz on ``UNIT_CLOCK``
     - ``ooc/UNIT/``
   * - ``pins``
     - ``scripts/check_pins.py`` on the pin file
     -
   * - ``crossings``
     - ``scripts/check_crossings.py`` on the routed report of ``pnr``
     -

.. list-table:: Variables
   :header-rows: 1

   * - Name
     - Default
     - Use
   * - ``BUILD``
     - ``build``
     - output folder
   * - ``FILES``
     - ``flow/files.f``
     - source list, one file a line, in slang command-file syntax
   * - ``SEED``
     - 1
     - the committed seed
   * - ``PLACER``
     - ``static``
     - nextpnr placer, chosen because it ran faster and used less wire than
       ``heap`` on our designs
   * - ``THREADS``
     - 2
     - nextpnr threads for ``pnr`` and ``ooc`` (``seeds`` uses one each)
   * - ``SEED_JOBS``
     - number of seeds
     - seeds run at once
   * - ``TIMEOUT``
     - 7200
     - seconds before a tool run is stopped and fails
   * - ``UNIT``, ``UNIT_FILES``, ``UNIT_CLOCK``
     - none, none, ``clk``
     - top module, source list and clock port of an ``ooc`` run
   * - ``CROSSING_OPTIONS``
     - none
     - extra options for the crossing check
   * - ``LOCAL_RESETS``
     - 28
     - fewest local reset registers that synthesis must keep

Every async FIFO, every row reader, the memory system and each SDRAM pin
group (command and address pins, each byte lane) take their domain resets
through local registers (``reset_local``), so that no logic path
starts at one reset register on the far side of the die. Yosys would merge these registers, which
all share a clock and an input, into one per domain. ``flow/synth.tcl`` marks
them as kept before synthesis, and ``flow/check_local_resets.py`` fails the
``synth`` and ``seeds`` targets when two of them share a register or fewer than
``LOCAL_RESETS`` are found. It failed on the netlist of 2f947d0, where the
keep did not reach the three memory reset copies.

``flow/check_async_controls.py`` traces every asynchronous control of the
netlist (flip-flop set or reset in asynchronous mode, and the reset, clear or
stop inputs of the clock dividers, PLLs, delay cells, gearboxes, I/O
registers, block RAMs and multipliers) back through combinational cells to
registers, ports and other primitives. It fails the ``synth`` and ``seeds``
targets when one cone reads two or more bits of one register, because such
a decode can pulse while the bits change together. Register bits are grouped
by the deepest design name that covers them and whose bits all come from one
always block, so a decode of two bits whose names synthesis dropped is not
seen. An unreadable netlist, a missing section or a netlist without any
asynchronous control fails.

The run never uses ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``,
so nextpnr fails on a missed clock and on a port without a site. A failed
nextpnr run still writes its report. The seed runs keep it as
``report.json.next``, so the table shows its figures, and a failed stage runs
again the next time.

``seeds`` passes when the first seed in ``SEEDS`` meets every clock and at
least one of the others does too, and it prints all of them either way.
Variables that the top Makefile sets without exporting reach the seed runs
only for ``BUILD``, ``TOP``, ``FILES``, ``LPF`` and ``PLACER``, which are passed
on explicitly.

Rebuilds
--------

A stage reruns when the content of its inputs changes, not their dates. Each
stage has a stamp file with the tool version, the stage settings and the
SHA-256 of every input (for synthesis: ``flow/synth.tcl``,
``flow/io_cells.v``, the source list, every file on it and the headers under
``rtl/``). The stamp is rewritten only when that listing changes, and the stage
output depends on the stamp. Touching a file reruns nothing. Editing one reruns
its stage, and a later stage reruns only if the earlier output has really
changed.

Synthesis notes
---------------

``read_slang`` does not know the ECP5 primitives. The flow hands it the yosys
black boxes (``ecp5/cells_bb.v``) as a library, plus ``flow/io_cells.v``,
which declares the I/O register cells (IFS1P3xX, OFS1P3xX) that the yosys
black box file lacks. The yosys simulation models cannot be used for this,
because slang rejects their specify blocks. ``synth_ecp5`` later maps the I/O
register cells to flip-flops marked ``syn_useioff``, and nextpnr places them
in the I/O logic. A test with one input and one output register confirmed
this (both were placed as IOLOGIC and SIOLOGIC).

Clock constraints
-----------------

The two board clocks carry ``FREQUENCY PORT`` lines in the pin file. nextpnr
derives every PLL, ECLKSYNCB and CLKDIVF output from them, and nothing else is
needed. The derived figures are printed with one decimal (133.4 MHz for the
133.333 MHz memory clock), and the timing report rounds the period to whole
picoseconds (133.35 MHz).

Out of context, the unit clock is set by a one-line pre-pack script
(``ctx.addClock``) that the flow writes into the run folder. A
``FREQUENCY PORT`` line does not work there, because any LPF makes nextpnr
require a site for every port of the unit.

Crossing check
--------------

nextpnr has no false-path or clock-group constraint for the ECP5 (its
``set_false_path`` does nothing), so crossing paths are timed against nothing
and the crossing check bounds them from the routed report instead. The report
must be written with ``--report`` and ``--detailed-timing-report``, which the
flow always does.

What nextpnr-ecp5 0.11.1 writes, found on a routed test top with four clock
domains and gray-coded buses between them:

* ``critical_paths`` holds one path per clock pair, the worst by setup slack,
  with every segment (clock-to-Q, routing, logic, setup). The log prints the
  same figure as "Max delay posedge A -> posedge B".
* ``detailed_net_timings`` holds one entry per net that feeds a timing
  endpoint (a register or I/O input). Each endpoint row gives the capturing
  clock and the arrival time at that endpoint, minimum and maximum, from the
  launching clock edge, with clock-to-Q and any logic included. The entry has
  one launching clock for the net only, taken from its first row, so the
  launch of a row is known exactly only when the net is driven by a register
  output.
* ``fmax`` gives the target of every clock that has paths inside its own
  domain. A clock with no such path (a phase-shifted PLL output, for example)
  appears only in the log.
* Hold is not reported for the ECP5.

The check (``scripts/check_crossings.py REPORT --log LOG``) does the following:

* takes each clock period from ``fmax``, or from the log for derived clocks,
  or from ``--clock NAME=MHZ``, and fails on a crossing clock with no period,
* requires, for every clock pair with a path, that the worst path stays below
  the shorter of the two periods,
* requires the same of every row launched by a register output and captured
  in another domain,
* finds gray-coded buses by name (a register whose name contains ``_gray``,
  captured by a register whose name contains ``_sync``, which the naming rule
  of the specification guarantees), groups their bits by source bus and
  synchronizer, and requires the skew between the bits to stay below the source
  period,
* fails when the data input of a ``_sync`` register is fed through logic
  from another domain (the set or reset pin of a reset synchronizer may be,
  because its assertion is asynchronous by design), when a register row is longer than the worst path of its pair (an
  inconsistent report), on a missing report, section or period, on an entry
  it cannot parse, on a pair named with ``--expect`` that is missing, and on an
  empty crossing list unless ``--no-crossings-expected`` is given.

Note that the skew bound follows from the delay bound, because a skew can
never exceed the longest bit. It is printed for each bus for the record.

What the check does not cover:

* A path through logic is bounded by the worst path of its pair, but its own
  row cannot be attributed to a launching clock, so only the worst path of the
  pair is compared.
* Paths from and to the ports (``<async>``) are counted and skipped. The I/O
  budgets cover them.
* Phase-related clocks of one PLL are treated like unrelated ones, so a
  transfer between them is bounded by a period, not by the phase offset.
* Whether each crossing has a synchronizer at all is a matter for the
  specification and the RTL review. The check sees only names and delays.

The test sample ``tests/cases/crossing_report.json`` is the routed report of
the test top, cut down to its crossing paths, the gray-bus nets and a few other
entries, with the ``sources`` fields emptied. ``tests/cases/crossing_pnr.log``
holds the clock lines of the same run.

Runs so far
-----------

When these runs were made the product top did not elaborate yet, so the flow
was run only on a test top kept outside the repository. It has exactly the 137-pin port list, the
four PLLs with the planned dividers, IDDR71B on the receive lanes, ODDR71B on
the output link, ODDRX1F on both SDRAM clocks, tristate DQ, and gray-coded
counters between the domains. On it, with nextpnr-ecp5 0.11.1:

* every ``LOCATE`` and ``IOBUF`` line was accepted with no warning,
* the receive PLL was placed at the upper-left PLL and the display PLL at the
  upper-right PLL, on their dedicated inputs, with the edge clocks promoted
  to the bank 7 and bank 2 ECLKs,
* the derived clocks were 259.9 MHz (both edge clocks), 74.3 MHz (both
  divided clocks), 90.0 MHz (core) and 133.4 MHz (memory),
* ``synth``, ``pnr``, ``pack`` and ``crossings`` passed, and ``seeds`` met
  every clock on all four seeds (run with ``SEED_JOBS=2``).

.. list-table:: Test top, seed 1, static placer
   :header-rows: 1

   * - Clock
     - Achieved
     - Target
   * - ``core_clk``
     - 341.76 MHz
     - 90.00 MHz
   * - ``disp_sclk``
     - 375.23 MHz
     - 74.25 MHz
   * - ``mem_clk``
     - 375.94 MHz
     - 133.35 MHz
   * - ``rx_sclk``
     - 375.94 MHz
     - 74.25 MHz

These figures say nothing about the product. The ``ooc`` target was run on a
small counter unit (382.7 MHz against 120 MHz). An ``ooc`` run of a unit with a
combinational 32-bit divider did not finish within the 900 s limit of that test
and was stopped. nextpnr was also run by hand on the counter at 1000 MHz, to
confirm that it stops with an error (382.7 MHz, FAIL) and still writes its
report. Neither hold timing nor the crossing check on the real image has been
run.
