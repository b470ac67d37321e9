31: the flow's routed timing brought to sign-off's
==================================================

``make correlation`` on the release 1.2 layout read slow setup up to 107 ps
and fast hold up to 60 ps away from sign-off on the 20 worst endpoints, as in
release 1.0. Both gaps were traced on that layout, rebuilt byte for byte at
commit 13f5b7a (GDS sha256 79d4da13...), against a whole sign-off run of the
top on it. An OpenROAD extraction of the DEF with sign-off's settings gave its
slow and fast SPEF byte for byte, apart from the date. The two gaps have
different causes.

Slow corner: via landing pads
-----------------------------

Sign-off's parasitics read in the layout tool give sign-off's own slack within
1.2 ps on all 20 endpoints, so the slow gap lies in the flow's extraction. At
the worst endpoint (``u_merge.e11_keys[222]``) the layout tool's two readings
differ by 66 ps, of which 11 ps lie in the launching clock branch, 55 ps in
the 46 stages of the merge logic and 0.3 ps on the capture side. The nets of
that path read a median 2.2% more load in the flow and up to 15% more. At
``drv_slot_src[102]`` (108 ps) the data path carries 94 ps of it.

A script compared every net of the flow's extraction with sign-off's SPEF and
fitted each net's capacitance to its length on each layer and its vias. The
terms that differ are per via, not per length:

.. list-table:: Flow's extraction against sign-off's, slow corner, whole top
   :header-rows: 1

   * - Term
     - Sign-off
     - Flow (layout tool, engine of ``tools/extraction.tcl``)
   * - nets of Metal2 between two Via1 (4,065), capacitance per length
     - 0.1393 fF/um
     - 0.1410 fF/um
   * - the same nets, part that does not grow with length
     - 0.154 fF
     - 0.208 fF
   * - net ``_11948_`` (Metal2 2.53 um, two Via1), nominal rules
     - 0.363 fF
     - 0.407 fF
   * - total capacitance of nets under 2 fF / 2 to 5 / 5 to 10 / 10 to 20 / over 20 fF
     - 1
     - 1.140 / 1.033 / 1.026 / 1.011 / 1.000
   * - total resistance of every net
     - 1
     - 0.998
   * - cut resistance Via1 to Via4, TopVia1, TopVia2
     - 20, 4.0, 2.2 ohm
     - the same

The Metal2 pad of ``Via1_YY`` reaches 0.145 um past the via's centre. The
layout tool extracts that pad where a wire ends on a via, which adds 0.29 um of
Metal2 to ``_11948_``, about its 0.044 fF. Sign-off's extraction ends each
wire at the via's centre. The short nets of the merge logic read up to 15%
heavier, and its weak gates turn that into about 1.2 ps a stage.

Every engine version of the layout tool counts the pads. Version ``main``
(also ``f48ff27f``) read up to 124 ps slow and ``164eeb49`` and ``79f63564``
gave ``e6c046fa``'s figures. No extraction option helped (``-context_depth 1``
91 ps, ``-lef_res`` 111 ps, the rest unchanged), and a file of widenings or a
cut capacitance changed nothing. The correlation session and the final report
do use ``e6c046fa``, whose 926,792 pieces of metal both logs show on this
layout, where ``main`` has 799,426 (``tools/logs/run31-extraction.txt``).

Rescaled rules were tried, judged also on the 300 worst setup endpoints of
sign-off, each against the layout tool's timing on sign-off's SPEF:

.. list-table:: Slow setup, flow minus sign-off's parasitics (ns)
   :header-rows: 1

   * - Flow's slow rules
     - 20 worst, least to most
     - 300 worst, least to most
   * - capacitance x1.12, as now
     - -0.107 to -0.061
     - -0.114 to -0.007
   * - x1.08
     - -0.052 to +0.007
     - -0.064 to +0.142
   * - by layer, fitted to the nets under 20 fF (Metal2 0.95, Metal3 0.89, Metal4 1.03, Metal5 0.96)
     - -0.023 to +0.027
     - -0.041 to +0.068
   * - by layer, fitted to the 300 slacks (0.88, 0.98, 1.01, 0.97)
     - -0.035 to +0.020
     - -0.050 to +0.067

A factor per length trades the pads of the short nets against the long wires,
which the layout tool reads as sign-off does, so no rules file served. The
corner factors themselves are right. OpenROAD's extraction with the flow's
``rcx_max.rules`` (capacitance x1.12 in the rules) gives sign-off's slack
within 0.1 ps, where sign-off scales the SPEF's unit by 1.12 instead.

Fast corner: endpoints and port references
------------------------------------------

None of the 60 ps is in the wires. The check took its endpoints from the
layout tool's own timing on sign-off's SPEF, and there four east outputs
(``drv_slot_time[137]``, ``drv_slot_src[48]``, ``[43]`` and ``[159]``) read
0.124 to 0.126 ns of hold. Sign-off reads them at 0.171 to 0.201 ns, and none
is among its 20 worst. Two terms make that:

- The port budgets count from the register nearest the mean clock arrival
  (``at_mean_arrival``), and the six nearest lie within 0.05 ps of it.
  Sign-off picked ``u_merge.e10_keys[555]``, the layout tool
  ``u_merge.e11_keys[575]`` on sign-off's SPEF and
  ``u_merge.drv_slot_time[217]`` on its own extraction. The last shares more
  of the tree with the ``drv_slot`` registers, and its clock reconvergence
  credit at ``drv_slot_time[137]`` is 0.139 ns against 0.077 ns with the
  second, which is the +60 ps.
- With sign-off's register given, the layout tool still reads these holds 75 ps
  below sign-off, as it reads output paths against a reference pin (run 22).

Every other term was checked and is the same on both sides: the 5% derates of
``constraints/pse_top.sdc`` (sign-off's constraints as read show
``set_timing_derate -early 0.95`` and ``-late 1.05``), propagated clocks, no
slew or capacitance limit in the SDC, the output load and driving cells, and
the tile's views. These views are written from the tile's final SPEF, which is
extracted with the nominal rules at all three corners, but sign-off and the
flow read the same files.

Fix
---

``make correlation`` now takes sign-off's 20 worst endpoints of each corner
and their slacks from sign-off's own timing run
(``timing/func/<corner>/sta.tsv``, ``scripts/signoff_worst.py``), and fails
where the flow's slack is more than 30 ps from sign-off's. The DEF that the
flow extracts must be one that the run read, by its SHA-256 in
``report.json``. The session on sign-off's parasitics stays for the point by
point comparison. Both sessions also count the drivers without parasitics, and
the check fails if the counts differ, so a cut SPEF can't pass.

The flow's routed timing extracts with OpenROAD, as sign-off does
(``flow/common/extract_routed.tcl``, ``ROUTED_EXTRACT_EXE`` in
``flow/flow.mk``), with the flow's corner rules and the LEF's cut resistances
from a fresh session. No stage of the released builds reads either, and their
stage inputs are unchanged. ``CORR_EXTRACTOR=layout`` times the layout tool's
own extraction instead, which the routed repair still uses.

.. list-table:: Release 1.2 layout, 20 worst endpoints, flow minus sign-off (ns)
   :header-rows: 1

   * - Check and flow's extraction
     - Slow setup, mean
     - Slow setup, largest
     - Fast hold, mean
     - Fast hold, largest
   * - as released: endpoints timed in the layout tool, layout tool's extraction
     - -0.070
     - 0.107
     - +0.008
     - 0.060
   * - sign-off's endpoints and slacks, layout tool's extraction (``CORR_EXTRACTOR=layout``)
     - -0.071
     - 0.108
     - -0.001
     - 0.007
   * - sign-off's endpoints and slacks, OpenROAD's extraction (now the default)
     - -0.001
     - 0.001
     - -0.001
     - 0.008

The largest fast figure is ``u_sram_b1_k0.u_macro/A_MEN``, where the layout
tool's timer reads 8 ps more than sign-off's on the same SPEF. Lines of
``build/checks/correlation/slow.table`` and ``fast.table``, path points left
out::

   endpoint                           signoff  signoff_spef  flow   difference
   u_merge.e11_keys[222]$_DFF_PP0_/D  0.124    0.123         0.123  -0.001
   largest difference 0.001 ns over 20 endpoints (limit 0.030)
   u_sram_b1_k0.u_macro/A_MEN         0.129    0.136         0.136  +0.008
   largest difference 0.008 ns over 20 endpoints (limit 0.030)

The check was seen to fail on purpose. With the layout tool's extraction it
failed at the slow corner::

   u_merge.drv_slot_src[102]$_DFF_PP0_/D  0.176  0.174  0.068  -0.108
   largest difference 0.108 ns over 20 endpoints (limit 0.030)

With the fast rules at the slow corner it read 0.403 ns. Without sign-off's
timing run, without the DEF or with a DEF that the run did not read, with one
endpoint's lines or its path points taken out of a session's file, and with a
SPEF of half the nets (21,042 drivers bare against 1,529), it stopped with an
error. The 1.1 top's DEF, which the run also read as its frozen start, was
stopped by the count of bare drivers (1,544 against 1,529). The check takes about 45 s on 4
threads.

Not checked
-----------

- The routed repair still extracts with the layout tool and reads the merge
  paths 61 to 108 ps slow, so it repairs more than sign-off needs. The final
  report and the ECO stages' corner extractions do not read OpenROAD's SPEF
  yet.
- The east outputs, which are not among the 20 worst, read hold up to 75 ps
  below sign-off in the layout tool (``drv_slot_src[159]`` 0.126 against
  0.171 ns on OpenROAD's extraction), so its hold repair can add buffers that
  sign-off does not need there.
- The typical corner, the shift mode and the tile were not compared.
- ``sta.tsv`` is a file of sign-off's run whose lines the check reads as they
  stand; a change of its form stops the check.
