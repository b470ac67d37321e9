26: hand-off Liberty from sign-off's extraction, its arcs checked, and stale stage reports refused
===================================================================================================

The hand-off of release 1.0 had two weaknesses. Its Liberty views rested on
the layout flow's nominal extraction at every corner, and its stage report was
copied without asking which layout it described. Both are mended here, and
``make check-handoff-lib`` now compares each view's boundary arcs with
sign-off's timer. Every run below used the layouts and sign-off folders of
release 1.0, read only, with the hand-off, views and checks written to a
scratch build.

Liberty from sign-off's extraction
----------------------------------

Each level's Liberty is now written in one session a corner from the routed
database and that corner's ``parasitics/<corner>.spef`` of the level's
sign-off run, into ``build/handoff_views/<level>`` (``HANDOFF_VIEW_DIR``).
The top's session reads the tile by the tile's new view of the same corner.
The tile views in ``build/pse_tile/views``, which the top's layout reads, were
not written again, and their SHA-256 sums still match the ones that the top's
sign-off run recorded. The top's abstract LEF, written in its slow session,
came out byte for byte as the one of release 1.0.

The routed database, DEF, GDS and sign-off folder of each level are make
variables (``TOP_HANDOFF_ODB``, ``TOP_HANDOFF_DEF``, ``TOP_HANDOFF_GDS``,
``TOP_SIGNOFF_OUT`` and the same for the tile), with today's layouts as
defaults, so the top's hand-off can be pointed at the ECO stage's database.

Checking the arcs
-----------------

``scripts/check_handoff_lib.tcl`` times a level in OpenROAD, as
``make check-handoff-sdc`` does, on the hand-off physical netlist, SPEF and
constraints of one mode and corner, with the drive cells and derates taken out
as the views are written. For every output it records the latest (slow) or
earliest (fast) arrival from each clock, and for every input the largest setup
(slow) or hold (fast) margin over the registers that it reaches, counted from
the input's own arrival. ``scripts/check_handoff_lib.py`` reads each arc from
the view's tables at zero transition and at the pin's load plus the 20 fF of
the constraints, and compares.

Timed in the functional mode alone, the tile's ``rst_n`` setup read 1.609 ns in
the view against -0.275 ns from the timer. The tile's view is written with no
case analysis, so it also holds the test-mode path from ``rst_n`` to every
register's reset pin. The tile's arcs are therefore compared with the worst of
both modes, and the top's, whose view holds ``scan_en`` and ``test_mode`` at 0,
with the functional mode alone. Ports held constant in every mode are left out.

The layout tool's own timer, run on the same script, came within 1.35 ps of
OpenROAD's on the tile's arcs and 1.82 ps on the top's. Reading the load axis
linearly between its first two points cost 0.6 ps on ``ev_first``, the tile
output with the largest internal load (0.16 pF). An arc may therefore be
optimistic by 3 ps at most. The views of the layout tool proved pessimistic by
up to 16.8 ps on a few arcs, and OpenROAD's own ``write_timing_model``, given
the same netlist, wires and constraints, gave the timer's figure on those arcs
to the last digit::

   fd_first setup, data falling, slow   layout tool's view 2.70274 ns   OpenROAD's model 2.69516 ns   timer 2.69516 ns
   seed_sel[0] hold, data falling, fast layout tool's view 0.14979 ns   OpenROAD's model 0.13299 ns   timer 0.13299 ns

Both registers are clocked through a clock gate (the generator's and the
staged seeds'). OpenROAD's model has no clock transition axis, keeps one
output table for both delays and read ``ev_first`` 4.7 ps optimistic at the
slow corner, so the layout tool still writes the views. A pessimistic arc is
allowed 20 ps, under a third of the smallest sign-off hold slack of either
level (73.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 26 26

   * - Level
     - Corner
     - Arcs
     - Views of release 1.0, flow extraction (ps)
     - Views from sign-off's extraction (ps)
   * - pse_tile
     - slow
     - 320 outputs, 326 setup
     - -80.85 to -26.47, -72.13 to +33.53
     - -0.62 to +1.58, -0.32 to +7.57
   * - pse_tile
     - fast
     - 320 outputs, 326 hold
     - -25.05 to -8.64, -12.82 to +14.25
     - -0.15 to +0.81, -0.18 to +16.80
   * - pse_top
     - slow
     - 1,414 outputs, 268 setup
     - -243.77 to -52.06, -339.01 to +73.45
     - -0.07 to +9.41, -0.92 to +7.36
   * - pse_top
     - fast
     - 1,414 outputs, 268 hold
     - -100.53 to -23.02, -60.07 to +29.43
     - -1.71 to +3.13, -1.20 to +15.19

The figures are pessimism, least and most, and the top's views of release 1.0
were compared with the top timed on the tile's new views. The views of release
1.0 put every tile output 26 to 81 ps early at the slow corner. At the top the outputs of
the new views read 3.9 ps late on average at the slow corner, for a reason not
found. All four new views pass::

   HANDOFF LIB PASS: pse_tile max, 646 arcs, pessimism -0.62 to +7.57 ps
   HANDOFF LIB PASS: pse_tile min, 646 arcs, pessimism -0.18 to +16.80 ps
   HANDOFF LIB PASS: pse_top max, 1682 arcs, pessimism -0.92 to +9.41 ps
   HANDOFF LIB PASS: pse_top min, 1682 arcs, pessimism -1.71 to +15.19 ps

The check was seen to fail on purpose. With the tile's slow view of release
1.0 in a copy of the hand-off folder it found 525 of 646 arcs outside the
bounds, the worst ``scan_out[3]`` at -80.85 ps. With the ``seed_we`` hold
value of the new fast view lowered by 10 ps it found that arc alone, at
-10.15 ps. Without the fast SPEF the timer stopped and the comparison reported
``HANDOFF LIB CANNOT RUN``, as it did on a view cut short.

``make check-handoff-sdc`` gave the same figures as before, within 0.7 ps of
sign-off's at every mode and corner.

Stage reports
-------------

``scripts/stage_report.py`` now lists the SHA-256 of the DEF and SPEF that the
session timed, of the sign-off report, and of the DEF and GDS that this
report names for the level. The manifest step compares them with the DEF and
GDS that the hand-off names, with the sign-off report and with the hand-off's
slow SPEF, and checks that the timed DEF is unchanged. A failing step now
also removes the folder's old ``MANIFEST.tsv``.

With one digit of the recorded DEF sum changed, the manifest step stopped::

   pse_tile.stage.rpt is stale: it describes the DEF 16ddaf5647642e06... (build/pse_tile/final.def),
   and the hand-off is of build/pse_tile/final.def, 06ddaf5647642e06...; make stage-report-tile again

A stage report of the flow's own layout and extraction (``STAGE_FROM=flow``),
which names no signed layout, was refused the same way.

Times on 4 threads: the six views 44 s, the hand-off of both levels 9 s,
``make check-handoff-lib`` 91 s and ``make check-handoff-sdc`` 127 s.

Not checked
-----------

The arcs are compared at zero transition only, so the view's clock and data
transition axes are not checked, and neither is the typical corner. The top's
check reads the tile by its new view, so an error in that view does not show
at the top. The top's view leaves out path exceptions that name ``-through``
or ``-to`` points, and its pessimism on the outputs is not explained. The
hand-off of the ECO stage's top was not run.
