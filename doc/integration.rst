Garwolin-VDI integration notes
==============================

Garwolin-VDI is placed on the chip beside the frame receiver, with its pixel
and result ports facing the receiver's pins on its bottom edge. The block is
hardened flat on IHP SG13G2 and is handed over as a set of views written from
one routed database. The chip places it as it is: no pin, layer or constraint
of the block changes at integration, and none of the frame receiver's.

Views
-----

``make views`` reads the final database (``6_final.odb`` of the ECO variant,
which ends the flow) and
writes every view into ``build/views/``. The same run checks the views and
ends with ``VIEWS PASS`` or ``VIEWS FAIL``. Its figures are kept in
``build/views/summary.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - view
     - file in ``build/views/``
     - contents
   * - layout
     - ``garwolin_vdi.gds``
     - the flow's GDS of the same database
   * - abstract
     - ``garwolin_vdi.lef``
     - outline, pins and obstructions, described below
   * - timing models
     - ``lib/garwolin_vdi_slow.lib``, ``_typ.lib``, ``_fast.lib`` and ``lib/garwolin_vdi_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - one Liberty cell ``garwolin_vdi`` per mode and corner, described below
   * - netlist
     - ``garwolin_vdi.v``, ``garwolin_vdi_power.v``
     - without fill cells and supplies, and with every cell and the supply pins
   * - parasitics
     - ``spef/garwolin_vdi_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - one SPEF per corner
   * - constraints
     - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - the block's SDC of both modes
   * - pin order
     - ``pin_order``
     - bottom-edge order, the same as the frame receiver's
   * - rules
     - ``rules/*.tcl``
     - the manufacturability rule scripts and the track grid

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C, SRAMs at -55 C).

The SPEF of each corner is sign-off's extraction of that corner, and the
timing models of the corner are written with it. ``make signoff`` writes these
files from the same database just before the views. A views run stops if a
corner's file is missing or older than the database. The three files differ
only in their capacitance unit (1.12 pF at slow, 1 pF at typical and 0.88 pF
at fast), so the corners scale the capacitance of one extraction and keep its
resistance. The summary names the source of each.

Sign-off names the nets and buffers of the gated clocks' trees with a plain
``/`` (for example ``clknet_3_2_1_u_accumulator/prefetch_clk``) and writes
``|`` as the divider, while the database stores these names with ``\/``. Read
as it is, the slow SPEF leaves 370 loaded drivers without parasitics and 60
partly annotated. ``scripts/handoff/map_spef_names.py`` therefore writes each
SPEF again in the database's names with ``/`` as the divider, and fails on any
name that matches no net, instance or port of the database. On the final
database of run 34 it rewrites 1,420 names in each file, and every loaded
driver is then annotated at all three corners. In run 13 the names, 1,606 then,
were 803 nets and 803 buffers.

The checks of a views run are:

- the LEF has every port of the database with its direction, layer and shapes, the die size, no shape on TopMetal2, and every Metal4 and Metal5 supply strap exactly as the database draws it;
- every reserved track is open, which means that each obstruction and pin shape of the LEF keeps the spacing of the technology LEF's table from a 0.20 um wire on the track, taken at the width of the wider of the two and their run side by side;
- each functional Liberty view has every port, with setup and hold arcs from ``core_clk`` on the pixel inputs and from ``ahb_hclk`` on the AHB inputs, and clock-to-output arcs on the result and AHB outputs;
- each shift Liberty view has every port, with setup and hold arcs on every ``scan_in`` and a clock-to-output arc on every ``scan_out``, from either clock;
- in each mode and at every load, the fast view's clock-to-output and clock tree path are below 80% of the slow view's, and the typical view's lie between the two.

A view that cannot be written or read fails the run, and so does a spacing
rule of Metal4 or Metal5 that the LEF check cannot read. Five test cases show
that the checks reject bad views. ``tests/cases/views_wrong_corner.sh`` writes
a fast model of each mode in a session with the slow corner also loaded,
``tests/cases/views_missing_scan_arcs.sh`` gives the shift check a functional
model, whose scan inputs have no arcs,
``tests/cases/views_kept_obstructions.sh`` writes an abstract that keeps the
flow's reserved-track obstructions, and ``tests/cases/views_unmapped_name.sh``
gives the name map one tree net that the database does not have.
``tests/cases/views_wide_straps.sh`` widens every 1.40 um Metal5 strap of the
abstract by 0.03 um on each side. The reserved wire beside it is then 0.22 um
away, which the minimum spacing of 0.21 um allows and the table does not.

Timing models
-------------

Each mode has a timing model of its own, since the two modes hold
``test_mode`` and ``scan_en`` at opposite values. The chip loads the model of
the mode that it times.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - model in ``lib/``
     - mode
     - corners
     - covers
   * - ``garwolin_vdi_slow.lib``, ``garwolin_vdi_typ.lib``, ``garwolin_vdi_fast.lib``
     - func, from ``sdc/func.sdc``
     - slow, typical, fast
     - The pixel, result and AHB ports and ``core_rst_n``. ``test_mode``, ``scan_en`` and ``scan_in`` are held low and have no arcs.
   * - ``garwolin_vdi_shift_slow.lib``, ``garwolin_vdi_shift_typ.lib``, ``garwolin_vdi_shift_fast.lib``
     - shift, from ``sdc/shift.sdc``
     - slow, typical, fast
     - Setup and hold of ``scan_in`` and the clock-to-output of ``scan_out`` at 25 MHz, with ``test_mode`` and ``scan_en`` held high. The other ports are timed as the shift SDC has them.

In the shift models ``scan_in[7]`` has its arcs from ``ahb_hclk``, because
chain 7 starts on ``ahb_hclk`` flops, and the other scan inputs have theirs
from ``core_clk``. Every ``scan_out`` is launched by a ``core_clk`` flop.
Capture (``test_mode`` high, ``scan_en`` low) is not a mode of the block's SDC
and has no model.

Each model is written in an OpenROAD session of its own with only that
corner's Liberty loaded, so six sessions write the six models. With two
corners in one session the fast model takes the slow corner's
clock-to-output, which hides hold misses at the chip. A model is written from
its mode's SDC without ``set_driving_cell``, because ``write_timing_model``
would otherwise add the clock port's driver to every arc, and the chip's own
driver is counted by the chip.

Outline and pins
----------------

The outline was fixed at RTL freeze (run 03) and has not changed since. The
die is 2,797.2 x 1,398.6 um with its origin at (0, 0), its lower left corner,
and the core is 2,721.6 x 1,360.8 um from (33.6, 18.9). ``make views`` prints
the size and the pins of the database it reads.

Every signal pin is 0.20 um wide and 1.0 um deep and touches the die edge. The
positions below are pin centres, x along the bottom edge and y along the sides.
Within a bus the bits run from bit 0 upward, left to right on the bottom edge and
bottom to top on the sides.

.. include:: integration_tables.rst
   :start-after: .. pins table
   :end-before: .. end of pins table

The bottom edge holds 187 pins at one pitch with no gap between groups, in the
order of ``pin_order``, with ``core_clk`` at x = 1,307.04 um. The side pins are
centred in the band between the upper mask macros and the upper accumulator
macros. The top edge has no pins.

The block is placed in R0. Mirrored about the vertical axis the reserved
Metal4 tracks would leave the chip's grid, since the die width is not a
multiple of the Metal4 pitch, and mirrored about the horizontal axis the pixel
and result pins would face away from the frame receiver.

Supplies
--------

The supply pins are the TopMetal1 stripes of the block's power grid, 27 for VDD
and 27 for VSS. Each stripe is 4.0 um wide and runs vertically over the whole
core, from y = 18.68 to 1,379.92 um. VSS and VDD stripes alternate 50.4 um
apart, so the stripes of one net are 100.8 um apart.

.. include:: integration_tables.rst
   :start-after: .. supplies table
   :end-before: .. end of supplies table

The chip's grid meets them from TopMetal2 through TopVia2. TopMetal2 runs
horizontally in the kit, so every chip strap that crosses the block between
y = 18.68 and 1,379.92 um lands on all 54 stripes. Every stripe must be
connected, with crossings spread along its length.

Sign-off measures the block's static IR drop with every stripe held at the
ideal supply over its whole length.

.. include:: integration_tables.rst
   :start-after: .. IR drop table
   :end-before: .. end of IR drop table

The chip's drop down to the stripes, and along them between its crossings,
adds to these figures, so the 3% of the specification is shared between the
chip and the block.

Routing over the block
----------------------

TopMetal2 belongs to the chip, and the block draws nothing on it. Chip wiring
on TopMetal2 over the block, its power straps included, must keep the kit's
TM2.bR rule: 5.0 um between two TopMetal2 lines where at least one is wider
than 5.0 um and they run side by side for more than 50 um.

On Metal4 and Metal5 every fifth track is left to the chip. The tracks follow
``rules/track_grid.tcl``, counted from the block's origin.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - layer
     - direction
     - track pitch
     - reserved tracks
   * - Metal4
     - vertical
     - 0.48 um
     - x = 2.40 k um (k = 0 to 1,165), outside the macros only. Over a macro Metal4 is the macro's
   * - Metal5
     - horizontal
     - 0.42 um
     - y = 2.10 k um (k = 0 to 666), over the whole block

The chip routes on a reserved track at the layer's default width of 0.20 um,
centred on the track. To use them, the block's origin must lie on the chip's
own Metal4 and Metal5 track grid, at a multiple of 0.48 um in x and 0.42 um in
y from the grid's offset. The chip's router then finds every reserved track on
one of its own tracks.

The abstract is drawn so that the router can use the reserved tracks and
nothing else over the block:

- Metal1 to Metal3 are covered by one obstruction over the core;
- every Metal4 and Metal5 track that is not reserved carries an obstruction one wire wide (0.20 um), so a chip wire on a reserved track sees only narrow shapes and needs only the minimum spacing. One wide obstruction between two reserved tracks would call for the wider spacing of the technology's table and close the track;
- these track obstructions stop 0.21 um short of every Metal4 and Metal5 supply strap on their track. ``write_abstract_lef`` merges all shapes of a layer, and an obstruction over the edge of a strap would widen it (a 1.40 um Metal5 strap to 1.46 um). The reserved wire beside it would then be 0.22 um from a line wider than 0.39 um over a run of more than 1 um, where the table asks for 0.24 um;
- TopMetal1 is covered apart from the supply pins;
- the block's own shapes are written as drawn, without bloating.

The flow keeps the reserved tracks free with obstructions of its own. They are
left out of the LEF.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - port
     - expectation
   * - ``core_clk``
     - 105 MHz (9.523 ns) in functional use, 25 MHz in shift. It must run while ``core_rst_n`` is low.
   * - ``ahb_hclk``
     - 50 MHz (20 ns), asynchronous to ``core_clk``, in functional use. 25 MHz in shift, from the same source as ``core_clk``.

Both clock trees are built inside the block, and the chip delivers each clock
to its pin only. The eight SRAM clock pins hang on an early branch of
``core_clk`` that reaches them ahead of the registers, to cover the macros'
input hold (*Garwolin-VDI plan*, section Clock and power). In shift mode the
SDC takes the two clock pins as one synchronous pair, in phase at the pins, so
the tester must drive them from one source with matched delays.

The clock check (``checks/clocks``) measures the insertion from each clock pin
to the clock pins of the registers, 3,597 on ``core_clk`` and 104 on
``ahb_hclk``, gated branches included. It reads the SDC of each mode and the
flow's extraction of the routed wires, and gave the same figures in func and
shift mode, so they are given once. The SRAM lead is the time by which each
macro's ``A_CLK`` arrives before the ``core_clk`` register mean. The last
column is the mean arrival that the port budgets count from. The SDC computes
it in the views run, on sign-off's extraction and without the clock port's
driving cell, so it differs from the register mean of the clock check.

.. list-table:: Clock insertion in run 34
   :header-rows: 1
   :widths: 12 26 18 24 20

   * - corner
     - ``core_clk`` registers, min / mean / max (ns)
     - SRAM lead (ns)
     - ``ahb_hclk`` registers, min / mean / max (ns)
     - views' mean arrival, ``core_clk`` / ``ahb_hclk`` (ns)
   * - slow
     - 1.987 / 2.158 / 2.344
     - 1.028 to 1.065
     - 0.396 / 0.407 / 0.416
     - 1.971 / 0.282
   * - typical
     - 1.303 / 1.423 / 1.605
     - 0.668 to 0.703
     - 0.257 / 0.266 / 0.274
     - 1.298 / 0.187
   * - fast
     - 0.918 / 1.010 / 1.190
     - 0.468 to 0.501
     - 0.175 / 0.183 / 0.190
     - 0.923 / 0.134

The lead at the slow corner lies in the plan's window of 0.9 to 1.2 ns, and the
``core_clk`` insertion at slow spreads by 0.357 ns, within the plan's 0.5 ns.

Resets
------

Each reset can be asserted alone, and neither port accepts a transfer while the
logic behind it is in reset. What each reset does, and the derivation of its
minimum length, is given in *Garwolin-VDI interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - minimum low time
     - clears
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles (305 ns), with ``core_clk`` running
     - The core pipeline, any open pattern and any result in progress, CTRL, STATUS, LINE, MASK_ENABLE, the counters and the started bits. A pending AHB access ends with ERROR. The mask SRAMs and the accumulator records keep their contents.
   * - ``ahb_hresetn``
     - 4 ``ahb_hclk`` cycles
     - The AHB slave, which returns to idle with ``ahb_hreadyout`` high. The core registers are kept, and an access that the core had already taken completes there.

``core_rst_n`` may be asserted and released at any time, with no relation to
``core_clk``. It passes a two-stage synchroniser; *Garwolin-VDI interface*,
section Resets, gives the ``core_clk`` edge at which the core acts. ``ahb_hresetn`` is asserted
asynchronously and released synchronously to ``ahb_hclk``, as AMBA defines it,
and resets the AHB slave's flops directly.

Port budgets
------------

Each budget is measured from the block's mean clock arrival, which is the
mean latency of the clock at the block's registers. The SDC gives it by taking
the register nearest the mean as the reference pin of every input and output
delay. The views' figure for each corner is in the table of section Clocks.
The chip must deliver its side of each path within the budget, counted from
the clock edge as it arrives at that mean.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - ports
     - clock
     - max (ns)
     - min (ns)
     - note
   * - ``pix_valid``, ``pix_sop``, ``pix_tag``, ``pix_data`` (inputs)
     - ``core_clk``
     - 3.8
     - 0.0
     - driven by ``sg13g2_buf_4`` or stronger
   * - ``res_valid``, ``res_beat``, ``res_pos``, ``res_data`` (outputs)
     - ``core_clk``
     - 4.8
     - 0.0
     - at most 10 fF of load
   * - AHB inputs, ``ahb_hresetn`` included
     - ``ahb_hclk``
     - 9.0
     - 0.0
     - driven by ``sg13g2_buf_4`` or stronger
   * - AHB outputs
     - ``ahb_hclk``
     - 9.0
     - 0.0
     - at most 10 fF of load
   * - ``scan_in``, ``scan_out`` (shift mode)
     - ``core_clk``
     - 16.0
     - 0.0
     -

The input delay is the time after the clock edge at which the chip's signal
arrives at the block's pin, and the output delay is the time that the chip
needs after the block's pin before its next clock edge. The minimum of 0.0 ns
means that the chip may change an input right at the clock edge.

``core_rst_n`` has no hold check and a bound of 9.5 ns on its delay from the
pin. The timing models still give it a setup arc to ``core_clk``, and the
shift models one to ``ahb_hclk`` as well, so the chip's constraints must bound
it and cut its hold as the block's SDC does. ``ahb_hresetn`` is timed as an
AHB input, with setup and hold arcs to ``ahb_hclk``.

The functional models hold ``test_mode``, ``scan_en`` and ``scan_in`` by case
analysis, so these ports have no arcs there. The shift models give
``scan_in`` and ``scan_out`` their arcs at 25 MHz (section Timing models).
Every model also lists VDD and VSS as plain input pins with no arcs, as
OpenROAD writes them.

The table gives the worst slack of each group against its budget in the
sign-off of the run named, setup at the slow corner and hold at the fast
corner, in the mode named. For ``ahb_hresetn`` the checks are recovery and removal.
Sign-off lists one path for each endpoint, its worst, so the figure of an
input group is the worst of the endpoints whose worst path starts at that
group.

.. include:: integration_tables.rst
   :start-after: .. port timing table
   :end-before: .. end of port timing table

In shift mode ``test_mode`` is high and ``core_rst_n`` reaches the core's
synchronous reset logic without the synchroniser. That path is the tightest of
the block, so on the tester ``core_rst_n`` should change at least 9.5 ns before
the ``core_clk`` edge that is to sample it.

AHB address map
---------------

The slave decodes ``ahb_haddr[15:0]``, so the chip's decoder gives the block a
64 KB window and asserts ``ahb_hsel`` for that window alone. The registers sit
at the bottom of the window and the mask window fills its upper half. Unmapped
addresses, sizes other than 32 bits and unaligned addresses get a two-cycle
ERROR without wait states. Every served access has wait states while it crosses
into the core domain. The address map, the registers, the wait states and the
access rules are given in *Garwolin-VDI interface*, section AHB-Lite slave.

Scan chains
-----------

Every flop of the block is a scan flop (3,700 ``sg13g2_sdfrbpq_1`` and
``sg13g2_sdfrbpq_2``). ``flow/hooks/scan_replace.tcl`` turns each flop into its
scan twin ahead of the power grid, and ``flow/hooks/scan_stitch.tcl`` stitches
them into eight chains after placement. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. The core flops are cut into one region a chain by recursive
bisection of the placement, and each region is walked in bands starting from
the end nearest its ``scan_in`` pin. No chain ends on a synchroniser's first
stage, so no ``scan_out`` reads one.

The stitch writes the order of every chain to a chain file, which the views
carry as ``scan_chains.tsv``. The table below comes from that file, which must
agree flop for flop with the order that the scan shift check traces from the
final database.

.. include:: integration_tables.rst
   :start-after: .. scan chains table
   :end-before: .. end of scan chains table

The specification allows the chains to differ by 10%.
Chain 7 takes every ``ahb_hclk`` flop first, and its core flops come from the
region on the side of the ``ahb_hclk`` flops. After the last ``ahb_hclk`` flop
(``u_ahb_slave/host_address[0]``) the chain passes the lockup latch
``scan_lockup_latch`` (``sg13g2_dllrq_1``), which is placed beside that flop,
takes its clock net on ``GATE_N`` and has its reset tied high. The latch
is open while ``ahb_hclk`` is low, so it holds the last ``ahb_hclk`` bit through
the high phase. The first core flop of the chain then takes that bit at the
next ``core_clk`` edge, although ``core_clk`` reaches its registers later than
``ahb_hclk`` (section Clocks).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - port
     - functional use
     - scan test
   * - ``test_mode``
     - tied low
     - High throughout. Bypasses the core reset synchroniser and holds all 60 clock gates open through their test enable.
   * - ``scan_en``
     - held low
     - High to shift, low to capture. Drives the scan enable of every scan flop and of no clock gate.
   * - ``scan_in[7:0]``
     - held low
     - chain inputs
   * - ``scan_out[7:0]``
     - not read
     - chain outputs, driven by the last flop of each chain through a buffer

``ahb_hresetn`` must be held high while the chains shift, because it resets
37 of the ``ahb_hclk`` flops of chain 7 asynchronously. The core flops have
their reset pins tied off, since the core is reset synchronously. The scan
shift check holds ``core_rst_n`` and ``ahb_hresetn`` high with ``test_mode``
and ``scan_en`` high, and drives both clocks at 25 MHz from one source.

The order can be read from ``scan_chains.tsv`` of the views, or traced from the
netlist from each ``scan_out`` back to its ``scan_in`` by
``checks/scan_shift/trace_chains.py``.

Checks on the views
-------------------

``make signoff`` writes the views into ``build/views`` from
``build/flow/results/ihp-sg13g2/garwolin_vdi/eco/6_final.odb``, with sign-off's
extraction of each corner mapped to the database's names, and the views run
ends in ``VIEWS PASS`` or ``VIEWS FAIL``. The table gives the checks of one
such run.

.. include:: integration_tables.rst
   :start-after: .. views checks table
   :end-before: .. end of views checks table

``ahb_htrans[0]`` reaches no cell and has no arc in any model, since a
transfer is taken on ``ahb_htrans[1]`` alone.

Integration trial
-----------------

The integration trial places the block the way the chip will, from the views
and the PDK alone. ``make integration`` runs it on ``build/views``, and ``make
signoff`` runs that target after ``make views``. By hand it is
``scripts/handoff/integration_trial.sh VIEWS OUT``, which runs
``scripts/handoff/integration_trial.py`` in one OpenROAD session. It reads
nothing but the views folder and the platform's technology LEF, cell LEFs and
GDS layer map.

The trial builds a test top. The die is 50.4 um larger than the block on every
side, and the abstract is placed in R0 at (50.4, 50.4) um, which lies on the
Metal4 and Metal5 track grid. Along the bottom edge of the die a row of
frame-receiver pins is placed from ``pin_order``, in its order and at its
pitch, on the layer of the block's bottom pins, with the first receiver pin
under the leftmost bottom pin of the block. Every port in the file is
connected straight across from its receiver pin to the block pin of the same
name. The trial then checks that:

- no two of these straight connections cross or touch;
- every bottom pin of the block is named in ``pin_order`` and lies on the layer of its receiver pin, at the same x within the manufacturing grid (0.005 um);
- every reserved Metal4 and Metal5 track of ``rules/track_grid.tcl`` is open to a 0.20 um chip wire, which means that each obstruction and pin shape of the abstract keeps the spacing of the technology LEF's table from that wire, taken at the width of the wider of the two and their run side by side;
- the abstract and the GDS have no shape on TopMetal2;
- the frame receiver's budgets are met with the block as a Liberty cell, setup at the slow corner and hold at the fast corner.

Metal4 inside a macro is left out of the track check, because it belongs to
the macro. The abstract does not show the macros, so their outlines are taken
from the SRAM references in the GDS, and their number is compared with the
netlist.

The timing test top drives the pixel inputs and loads the result outputs
(10 fF) straight from its own ports, with ``core_clk`` at 9.523 ns (105 MHz)
and an uncertainty of 0.30 ns for setup and 0.05 ns for hold. The budgets of
the section Port budgets count from the block's mean clock arrival, which the
trial reads from the views summary for each corner. The clock at the block
pin starts at zero in the test top, so the arrival is added to every delay.
The inputs arrive 3.8 ns (setup) and 0.0 ns (hold) after the mean arrival,
and the outputs must be stable 4.8 ns before the next edge at the mean arrival
and held until that arrival. The clock is propagated, because with an ideal
clock OpenSTA takes the model's clock tree path off every arc, and in a
session with two corners it takes that path from the first corner's model.
Every pixel input and result output must have a timed path, so a port whose
arcs are lost fails.

A missing view, a line of ``pin_order`` that is neither a port bit, a comment
nor the pitch, a view that cannot be read and a crash all end in ``INTEGRATION
FAIL``. Only a clean exit whose last line is ``INTEGRATION PASS`` passes. Two
test cases show that the trial rejects a damaged hand-off. Each builds its
copy of the views under ``build/integration/cases/``, with links to the
undamaged views, and passes only when the trial fails for that damage.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - damage
   * - ``tests/cases/integration_swapped_pins.sh``
     - ``pix_data[40]`` and ``pix_data[41]`` swapped in the pin order
   * - ``tests/cases/integration_moved_pin.sh``
     - ``pix_data[40]`` moved by 0.96 um (two Metal2 tracks) in the abstract, so it stays on the grid and in order

``make signoff`` of run 34 ran the trial on its views in ``build/views``. It
ended in ``INTEGRATION PASS``.

.. list-table:: Integration trial on the views of run 34
   :header-rows: 1
   :widths: 30 12 58

   * - check
     - result
     - figure
   * - pin order
     - pass
     - 187 pins at 2.40 um
   * - crossings
     - pass
     - none of 187 connections cross
   * - alignment
     - pass
     - 187 pins on Metal2, largest offset 0.000 um
   * - reserved tracks
     - pass
     - Metal4 1,166 of 1,166 open, Metal5 667 of 667 open
   * - TopMetal2
     - pass
     - no shape in the abstract or the GDS
   * - pixel setup, slow
     - pass
     - worst slack 2.101 ns (``pix_sop``)
   * - result setup, slow
     - pass
     - worst slack 3.384 ns (``res_valid``)
   * - pixel hold, fast
     - pass
     - worst slack 0.238 ns (``pix_valid``)
   * - result hold, fast
     - pass
     - worst slack 0.113 ns (``res_data[39]``)

In run 34 both damage cases were rejected for their own fault, the swapped pins
for crossings and alignment, and the moved pin for alignment.

One run of the trial takes about 5 s and ``make integration`` with its two
cases about 20 s. The trial needs the views, which CI does not build, so it
does not run in CI. It runs with ``make signoff`` and by hand.

What the chip must keep
-----------------------

- The block is placed in R0 against the frame receiver, with its origin on the chip's Metal4 and Metal5 track grid.
- The pins, their order and the die are used as delivered. The bottom-edge order is the one in ``pin_order``.
- The chip routes over the block only on TopMetal2 and on the reserved tracks, at 0.20 um.
- Every TopMetal1 supply stripe is connected from TopMetal2, with TopMetal2 spacing that meets TM2.bR, and the IR drop limit is shared with the block.
- ``test_mode`` is tied low and ``scan_en`` and ``scan_in`` are held low in functional use.
- Each mode is timed with that mode's models, the shift models with ``test_mode`` and ``scan_en`` high.
- In scan test both clock pins are driven from one source, and ``ahb_hresetn`` is held high while the chains shift.
- The resets meet the minimum lengths above, and the clocks and port budgets are met as given.
- All views come from one ``make views`` run on one database.

Release 1.2
-----------

Release 1.2 adds the RESULT_COUNT register (*Garwolin-VDI interface*, section
Registers) by a functional ECO on the final database of release 1.1. The ECO
keeps the ports, pins, outline, placement and clock tree of release 1.1, and
its new flops join existing ``core_clk`` leaves and the scan chains. Its
database is ``build/flow/results/ihp-sg13g2/garwolin_vdi/result_count/6_final.odb``,
and its sign-off configuration is ``signoff/garwolin_vdi_eco1.toml``.

``make views-eco`` writes the views of release 1.2 into
``build/result_count/views``, with the same files, checks and damaged cases as
``make views`` and with the SPEF of the ECO's own sign-off extraction. The
chain file is traced from the ECO's database. ``make integration-eco`` runs
the integration trial on these views. Its two damaged cases run with the
views of release 1.1 only, because they write into
``build/integration/cases``. ``make own-checks-eco`` runs our own checks on
the ECO's database into ``build/result_count``, and also checks that every
scan flop stands in a traced chain.

The chip's integrator replaces these views and keeps the rest.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - view
     - release 1.2
     - reason
   * - ``garwolin_vdi.gds``
     - replaced
     - new cells and wires of the ECO
   * - ``garwolin_vdi.lef``
     - replaced
     - the obstructions follow the ECO's wires. Pins and size are those of release 1.1
   * - ``lib/*.lib``, both modes
     - replaced
     - port timing is written again from the ECO's database
   * - ``garwolin_vdi.v``, ``garwolin_vdi_power.v``
     - replaced
     - the netlist holds the new flops and their logic
   * - ``spef/*.spef``
     - replaced
     - sign-off's extraction of the ECO's database
   * - ``scan_chains.tsv``
     - replaced
     - the chains hold the new flops
   * - ``pin_order``
     - kept
     - same pins in the same order
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - kept
     - the ECO uses the constraints of release 1.1
   * - ``rules/*.tcl``
     - replaced
     - ``clock_trunks.tcl`` takes every net that drives a next tree level as a trunk, also where it drives register or macro clock pins, which release 1.1's took as a leaf; a net whose only tree cells are the tree builder's dummy loads is a leaf under both. The other rules and the track grid do not change

The die, the core, the pins and their layers, the supply stripes, the
reserved tracks and the port budgets stay as in release 1.1, so the chip
keeps its floorplan and the block's place on it. The chip must time both
modes again with the new models and SPEF, and check its layout again with
the new GDS.

``make compare-views`` compares the views of release 1.2 with those of
release 1.1 in ``build/views`` and writes its report into
``build/result_count/compare``. It fails on any difference in the LEF's
pins (name, direction, layer and shape), the LEF's size, ``pin_order``, or
the die and core of the two databases. It also fails when a model, port, arc
or table of release 1.1's Liberty is missing. The port timing of every arc of
each mode and corner is compared value for value, and a figure that moved by
more than 1% of release 1.1's is listed with its change, without failing the
target. Two test cases must be rejected for their own fault:

- ``tests/cases/compare_views_moved_pin.sh`` moves ``pix_data[40]`` by one Metal2 track (0.48 um) in a copy of the new abstract;
- ``tests/cases/compare_views_lost_arc.sh`` drops one arc of ``pix_data[3]`` from a copy of the slow functional model and raises the constraints of ``pix_data[2]`` by 0.05 ns, which must be listed as moved.

Port timing of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

In run 39, 761 of the 25,584 figures of the six models moved by more than 1% of
release 1.1's. Pins, size, pin order and outline are equal, and no port, arc or table
is missing. The figures that moved by more than 0.05 ns are these, at the slow corner
of both modes:

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - ports and figure
     - largest change
     - cause
   * - ``ahb_haddr[*]``, ``ahb_hsize[*]``, ``ahb_htrans[1]``, ``ahb_hsel``, ``ahb_hready``: setup
     - +0.671 ns (``ahb_haddr[2]``, 0.349 to 1.020 ns)
     - the slave's new decode of word 8 (``0x20``), which reaches its state register
   * - ``ahb_haddr[*]``, ``ahb_hsize[*]``: hold
     - -0.185 ns (``ahb_haddr[1]``, -0.339 to -0.523 ns)
     - the same paths, now longer
   * - ``res_beat[*]``, ``res_valid``: clock to output
     - +0.222 ns (``res_beat[0]``, 2.556 to 2.778 ns)
     - the result port's registers also drive ``record_sent``, which the counter reads
   * - ``ahb_hresp``: clock to output
     - +0.054 ns
     - the slave's state register also drives the new decode

Each stays well inside its budget. The AHB inputs arrive 9.0 ns after the clock in a
20 ns period, and need at most 1.62 ns of setup. In the integration trial the result
port's worst setup slack at slow fell from 3.384 ns (``res_valid``) to 3.211 ns
(``res_beat[0]``), against the 4.8 ns output budget. Every other figure moved by less
than 0.05 ns, most of them by a few picoseconds on small values. The full list is
``build/result_count/compare/liberty_moved.tsv``.

Release 1.1 breaks one rule of the interface note that release 1.2 keeps: when a core
reset cuts a record short, ``res_beat``, ``res_pos`` and ``res_data`` take the next
beat's values in the cycle in which ``res_valid`` falls. A receiver that reads these
outputs only while ``res_valid`` is high sees no difference.

Release 2.0: the 125 MHz grade
------------------------------

Release 2.0 is release 1.2's function at 125 MHz (8.0 ns), built again from synthesis
in the same outline, with the same pins, pin order, supply stripes, reserved tracks and
rules (*Garwolin-VDI plan*, section Speed grade 125 MHz). Its database is
``build/flow/results/ihp-sg13g2/garwolin_vdi/grade125_eco/6_final.odb`` and its sign-off
configuration ``signoff/garwolin_vdi_125.toml``. The grade is not signed off: its
sign-off leaves one bench run of the locked bench open (README, section Release 2.0).

``make views-grade`` writes the grade's views into ``build/grade125/views`` from that
database, with sign-off's extraction of each corner and the grade's SDC
(``grade125/constraints``), and runs the same checks and damaged cases as ``make views``.
``make integration-grade`` runs the integration trial on them at 8.0 ns, and
``make compare-views-grade`` compares them with release 1.2's views.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - view
     - release 2.0
     - reason
   * - ``garwolin_vdi.gds``, ``garwolin_vdi.lef``
     - replaced
     - a new layout. The LEF's pins and size equal release 1.2's, and its obstructions follow the new wires
   * - ``lib/*.lib``, both modes
     - replaced
     - port timing of the new layout
   * - ``garwolin_vdi.v``, ``garwolin_vdi_power.v``, ``spef/*.spef``
     - replaced
     - a new netlist and its extraction
   * - ``scan_chains.tsv``
     - replaced
     - new chains of 464 and 465 flops
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - replaced
     - ``core_clk`` at 8.0 ns in func, and the crossing and ``core_rst_n`` bounds at 8.0 ns. The port budgets are release 1.x's
   * - ``pin_order``, ``rules/*.tcl``
     - kept
     - the same pins, rules and track grid

The chip keeps the block's place and its floorplan, times both modes again with the new
models, SPEF and constraints at 125 MHz, and checks its layout again with the new GDS.
The trial of run 50 placed the block against the frame receiver from these views alone:

.. list-table::
   :header-rows: 1

   * - check at the pins
     - release 2.0 at 8.0 ns (run 50)
   * - pixel setup at slow, inputs 3.8 ns after the mean arrival (1.824 ns)
     - +0.964 ns at ``pix_sop``
   * - result setup at slow, outputs 4.8 ns before the next edge
     - +1.662 ns at ``res_valid``
   * - pixel hold at fast, from the mean arrival (0.856 ns)
     - +0.152 ns at ``pix_data[32]``
   * - result hold at fast
     - +0.147 ns at ``res_data[40]``

In run 50, 8,345 of the figures of the six models moved by more than 1% of release
1.2's, since every path was placed, repaired and routed again. Pins, size, pin order
and outline are equal, and no port, arc or table is missing. The largest moves at the
slow corner of the functional model are these:

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - ports and figure
     - largest change against release 1.2
     - comment
   * - ``pix_data[*]``, ``pix_valid``: setup
     - +0.413 ns (``pix_data[10]``)
     - new placement of the pixel input registers. The trial's pixel setup at 8.0 ns keeps +0.964 ns
   * - ``pix_data[*]``, ``pix_valid``: hold
     - -0.412 ns (``pix_data[10]``)
     - the same paths. The trial's pixel hold keeps +0.152 ns at fast
   * - ``res_data[*]``, ``res_pos[*]``, ``res_beat[*]``: clock to output
     - -0.334 ns (``res_data[20]``)
     - earlier result registers. The trial's result setup keeps +1.662 ns
   * - ``ahb_haddr[*]``, ``ahb_hresetn``, ``ahb_hsize[*]``: setup
     - -0.587 ns (``ahb_haddr[0]``)
     - a new slave placement. ``ahb_hclk`` and the AHB budgets are unchanged
   * - ``ahb_hwdata[*]``: setup and hold
     - +0.213 and -0.214 ns (``ahb_hwdata[5]``)
     - new write-data paths to the held registers
   * - ``ahb_hrdata[*]``: clock to output
     - +0.112 ns (``ahb_hrdata[29]``)
     - inside the 9.0 ns output budget
   * - ``core_clk``: clock tree path
     - -0.208 ns
     - the grade's tree, 2.07 ns mean insertion at slow in sign-off against 2.21 ns

The full list is ``build/grade125/compare/liberty_moved.tsv``.

Tables from a run
-----------------

The tables of pins, supply stripes, IR drop, port timing, scan chains and
the checks on the views are written into ``doc/integration_tables.rst`` by
``scripts/handoff/notes_tables.py`` from the results of one finished run, and
their titles name that run. After ``make signoff`` the script is run from the
project's root::

    openroad -python -exit scripts/handoff/notes_tables.py -- --run "run N"

It reads the abstract and the summary of the views in ``build/views``,
sign-off's IR reports and its timing of each mode at the slow and fast corners
in ``build/signoff/garwolin_vdi``, the chain file ``build/scan/chains.tsv`` and
the final database. It writes nothing when these do not come from one
database:

- sign-off must have read the database given, by the digest in its ``report.json``;
- the summary of the views must name the same database, and the abstract must be newer than it;
- the chain file must equal the order that the scan shift check traced from the database (``build/scan/shift/traced_chains.tsv``), which must be newer than the database.

It also stops on a pin that lies in no row of the pin table, a port group
without a timed path and a report line that it cannot read. The generated
file is committed with the notes and written again rather than edited.

What was not run
----------------

These notes rest on the following estimates and gaps:

- The grade's figures come from run 50, the grade built again at commit fc2d97b in the checkout's ``build/`` and signed off with the steps of ``make signoff``, not in a clean clone. The grade is not signed off: the locked bench's ``test=result_count`` cannot run at exactly 8.0 ns, so its bench, gate simulation, coverage and mutants stay open. The integration trial's damaged cases did not run on the grade's views.

- The figures of release 1.2 come from run 39, ``make signoff`` of commit ce30dfb from a clean clone (SIGNOFF PASS for both configurations, every own check passing on both databases). The generated tables below the section Tables from a run still describe release 1.1 (run 34), whose database run 39 rebuilt byte for byte; ``notes_tables.py`` has no variant for the ECO's database.
- The integration trial's two damaged cases ran with release 1.1's views only.

- The release database is that of run 34, one ``make signoff`` of the release commit from a clean clone (SIGNOFF PASS, 29 checks, every own check passing). The clock insertion table, the integration trial and the generated tables (section Tables from a run) are from that run. The split of the mapped SPEF names into nets and buffers is from run 13.
- The power of run 34 (38.20 mW) comes from activity without cell delays, which leaves out glitch power.
- DRC and LVS treat the SRAM macros as black boxes, and DRC density was not checked.
- Equivalence was proven with ``scan_en`` low only, without comparing ``scan_out``, and 25 of its 13,481 compare points rest on 20,000 random cycles. The crossing check did not search shift mode and checks structure only.
- The timing models cover functional and shift mode, and capture has none. The shift models are checked like the functional ones, but no trial times the scan ports with them. The integration trial times the pixel and result ports alone, with the functional models, against a row of pins that stands in for the frame receiver.
- The scan shift check ran on the final database of run 34 in a functional simulation, without the cells' timing. Capture (``test_mode`` high, ``scan_en`` low) is not timed as a mode of its own, and no test patterns were generated.
- The four-state reset check and the floorplan and scan target check ran on the final netlist and database of run 34.
