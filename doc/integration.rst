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
   * - timing model
     - ``lib/garwolin_vdi_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - one Liberty cell ``garwolin_vdi`` per corner, functional mode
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
-40 C, SRAMs at -55 C). Each timing model is written in an OpenROAD session of
its own with only that corner's Liberty loaded. With two corners in one session
the fast model takes the slow corner's clock-to-output, which hides hold misses
at the chip. The model is written from the functional SDC without its
``set_driving_cell``, because ``write_timing_model`` would otherwise add the
clock port's driver to every arc, and the chip's own driver is counted by the
chip.

The SPEF of each corner is sign-off's extraction of that corner, and the
timing model of the corner is written with it. ``make signoff`` writes these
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
database of run 13 it rewrites 1,606 names in each file (803 nets and 803
buffers), and every loaded driver is then annotated at all three corners.

The checks of a views run are:

- the LEF has every port of the database with its direction, layer and shapes, the die size, no shape on TopMetal2, and every Metal4 and Metal5 supply strap exactly as the database draws it;
- every reserved track is open, which means that each obstruction and pin shape of the LEF keeps the spacing of the technology LEF's table from a 0.20 um wire on the track, taken at the width of the wider of the two and their run side by side;
- each Liberty view has every port, with setup and hold arcs from ``core_clk`` on the pixel inputs and from ``ahb_hclk`` on the AHB inputs, and clock-to-output arcs on the result and AHB outputs;
- at every load, the fast view's clock-to-output and clock tree path are below 80% of the slow view's, and the typical view's lie between the two.

A view that cannot be written or read fails the run, and so does a spacing
rule of Metal4 or Metal5 that the LEF check cannot read. Four test cases show
that the checks reject bad views. ``tests/cases/views_wrong_corner.sh`` writes
a fast model in a session with the slow corner also loaded,
``tests/cases/views_kept_obstructions.sh`` writes an abstract that keeps the
flow's reserved-track obstructions, and ``tests/cases/views_unmapped_name.sh``
gives the name map one tree net that the database does not have.
``tests/cases/views_wide_straps.sh`` widens every 1.40 um Metal5 strap of the
abstract by 0.03 um on each side. The reserved wire beside it is then 0.22 um
away, which the minimum spacing of 0.21 um allows and the table does not.

Outline and pins
----------------

The outline is fixed at RTL freeze. In run 03 the die is 2,797.2 x 1,398.6 um
with its origin at (0, 0), and the core is 2,721.6 x 1,360.8 um from
(33.6, 18.9). ``make views`` prints the size and the pins of the database it
reads. Every signal pin is 0.20 um wide and 1.0 um deep and touches the die
edge.

.. list-table:: Pins in run 03
   :header-rows: 1
   :widths: 12 12 36 40

   * - edge
     - layer
     - ports
     - position
   * - bottom
     - Metal2
     - ``core_*``, ``pix_*``, ``res_*`` (187 pins)
     - x from 1,175.04 to 1,621.44 um, 2.40 um pitch, in the order of ``pin_order``
   * - left
     - Metal3
     - ``ahb_*`` (92 pins)
     - y from 889.98 to 1,004.64 um, 1.26 um pitch
   * - right
     - Metal3
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (18 pins)
     - y from 936.60 to 958.02 um, 1.26 um pitch

The block is placed in R0. Mirrored about the vertical axis the reserved
Metal4 tracks would leave the chip's grid, since the die width is not a
multiple of the Metal4 pitch, and mirrored about the horizontal axis the pixel
and result pins would face away from the frame receiver.

Supplies
--------

The supply pins are the TopMetal1 stripes of the block's power grid. There are
27 VDD and 27 VSS stripes, each 4.0 um wide, running vertically from y = 18.68
to 1,379.92 um. The nets alternate every 50.4 um, with the first VSS stripe at
x = 51.6 um and the first VDD stripe at x = 102.0 um. The chip connects them
from TopMetal2 with TopVia2.

The block's static IR drop is measured from its TopMetal1 pins, so the chip's
own drop down to those pins adds to it.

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
     - x = 2.4 k um, outside the macros only. Over a macro Metal4 is the macro's
   * - Metal5
     - horizontal
     - 0.42 um
     - y = 2.1 k um, over the whole block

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

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - port
     - expectation
   * - ``core_clk``
     - 105 MHz (9.523 ns). It must run while ``core_rst_n`` is low.
   * - ``ahb_hclk``
     - 50 MHz (20 ns), asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - Active low, asserted and released at any time, with no relation to ``core_clk``. It is synchronised inside the block by two stages. It must stay low for at least 32 ``core_clk`` cycles (305 ns).
   * - ``ahb_hresetn``
     - Active low, asserted asynchronously and released synchronously to ``ahb_hclk``, as AMBA defines it. It must stay low for at least four ``ahb_hclk`` cycles.
   * - ``test_mode``
     - Tied low in functional use. High only on the tester, where it bypasses the core reset synchroniser and holds every clock gate open.
   * - ``scan_en``, ``scan_in``
     - Held low in functional use. ``scan_out`` is not read then.

Each reset can be asserted alone. The behaviour of the block at each reset is
given in *Garwolin-VDI interface*, section Resets. In shift mode both clock pins are
driven at 25 MHz by the tester from one source.

Port budgets
------------

Each budget is measured from the block's mean clock arrival, which is the
mean latency of the clock at the block's registers. The SDC gives it by taking
the register nearest the mean as the reference pin of every input and output
delay. The summary of a views run prints the mean arrival of both clocks at
each corner. The chip must deliver its side of each path within the budget,
counted from the clock edge as it arrives at that mean.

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

``core_rst_n``, and ``ahb_hresetn`` where it enters the core side's reset
synchroniser, have no hold check and a bound of 9.5 ns on their delay from
the pin. The timing model still gives them arcs to ``core_clk`` (on
``ahb_hresetn`` a hold arc as well), so the chip's constraints must bound
them and cut their hold toward ``core_clk`` as the block's SDC does.

The timing model is written in functional mode. ``test_mode``, ``scan_en`` and
``scan_in`` are held by case analysis there and have no arcs. Shift mode is
timed at the chip from the netlist, the SPEF and ``sdc/shift.sdc``. The model
also lists VDD and VSS as plain input pins with no arcs, as OpenROAD writes
them.

Checks on run 03
----------------

The views were tried on the database of run 03 after the clock tree
(``4_cts.odb``), before routing, with the wires estimated from placement. This
trial writes no SPEF or GDS, and its timing figures will change with routing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slow
     - typical
     - fast
   * - mean clock arrival, ``core_clk`` (ns)
     - 2.186
     - 1.490
     - 1.101
   * - mean clock arrival, ``ahb_hclk`` (ns)
     - 0.356
     - 0.242
     - 0.172
   * - ports and arcs in the model
     - 299, 452
     - 299, 452
     - 299, 452

- The LEF check passed: 187 pins on the bottom edge, 92 on the left and 18 on the right, the supply stripes on TopMetal1, no TopMetal2 shape and every reserved track open. 4,441 reserved-track obstructions of the flow were left out.
- The Liberty check passed on all three views. ``ahb_htrans[0]`` reaches no cell and has no arc, since a transfer is taken on ``ahb_htrans[1]`` alone.
- The corner comparison passed. The highest ratio of fast to slow was 0.56, on the clock tree path of ``core_clk``. A fast model written with both corners loaded was rejected, with clock-to-output up to 1.08 times the slow view's.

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

We ran the trial on views written from
``build/flow/results/ihp-sg13g2/garwolin_vdi/eco/6_final.odb`` of run 13 into
``build/views_fix``, with sign-off's extraction of each corner mapped to the
database's names. The trial ended in ``INTEGRATION PASS``.

.. list-table:: Integration trial on the views of run 13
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
     - worst slack 2.075 ns (``pix_sop``), mean arrival 2.038 ns
   * - result setup, slow
     - pass
     - worst slack 3.070 ns (``res_data[17]``)
   * - pixel hold, fast
     - pass
     - worst slack 0.270 ns (``pix_sop``), mean arrival 0.941 ns
   * - result hold, fast
     - pass
     - worst slack 0.167 ns (``res_data[42]``)

The LEF check of the same views run found all 435 Metal4 and Metal5 straps at
their drawn width of 1.40 um and the same open tracks as the trial.

Both damage cases were rejected for their own fault. The swapped pins gave a
crossing of ``pix_data[40]`` and ``pix_data[41]`` and two pins 2.400 um from
their receiver pins, and the moved pin an offset of +0.960 um.

One run of the trial takes about 5 s and ``make integration`` with its two
cases about 20 s. The trial needs the views, which CI does not build, so it
does not run in CI. It runs with ``make signoff`` and by hand.

What the chip must keep
-----------------------

- The block is placed in R0 against the frame receiver, with its origin on the chip's Metal4 and Metal5 track grid.
- The pins, their order and the die are used as delivered. The bottom-edge order is the one in ``pin_order``.
- The chip routes over the block only on TopMetal2 and on the reserved tracks, at 0.20 um.
- The supplies are connected from TopMetal2 to the TopMetal1 stripes, with TopMetal2 spacing that meets TM2.bR.
- ``test_mode`` is tied low and ``scan_en`` and ``scan_in`` are held low in functional use.
- The resets meet the minimum lengths above, and the clocks and port budgets are met as given.
- All views come from one ``make views`` run on one database.
