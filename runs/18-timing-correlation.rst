18: the flow's routed timing against sign-off's
================================================

On the layout of commit 89c9b42 (run 15) the repair after routing read the
top's slow-corner setup as +0.158 ns where sign-off read -0.084 ns. The 20
worst endpoints of sign-off's slow setup and fast hold were timed again in one
session on the flow's routed database, once with sign-off's own parasitics
(``build/signoff/pse_top/parasitics``) and once with the layout tool's
extraction as the flow sets it up, and compared point by point along each path
(``scripts/correlate_timing.tcl``, ``scripts/correlate_table.py``). Sign-off's
parasitics read on the flow's database give exactly sign-off's figure
(-0.084 ns, TNS -1.498 ns), so the whole difference lies in the parasitics.

Cause
-----

The platform's parasitics table (``setRC.tcl``) gives every cut layer a tenth
of the resistance that the technology LEF states: 2 ohms for Via1 to Via4 where
the LEF has 20, 0.4 and 0.22 ohms for TopVia1 and TopVia2 where it has 4.0 and
2.2. The command writes these into the database, so both the estimates and the
extraction after routing used them, while sign-off extracts with the LEF's
figures. The long merge nets change layer many times, and the paths to the E11
registers lost about 0.3 ns to via resistance that the flow did not see. Net
capacitance was not the cause: on the worst path's long nets the two
extractions agree within 3% in total capacitance. The two extraction engines
differ in how they spread capacitance along a net (the layout tool keeps about
twice as many coupling pieces), which left a further 40 to 60 ps on the worst
paths. Of the extraction engine versions that the layout tool offers, one
(named in ``tools/extraction.tcl``) reads closest to sign-off's. The fast corner's hold was read on the slow corner's
capacitance (1.12 times nominal) where sign-off takes 0.88 times, which made
hold look up to 66 ps better than sign-off finds it at the SRAM write-data pins.

.. list-table:: Layout of run 15, 20 worst endpoints, flow minus sign-off (ns)
   :header-rows: 1

   * - Flow's reading
     - Slow setup, mean
     - Slow setup, largest
     - Fast hold, mean
     - Fast hold, largest
   * - as run 15 (cuts at a tenth, default engine, 1.12 capacitance at both corners)
     - +0.324
     - 0.357
     - +0.047
     - 0.066
   * - cuts at the LEF's resistance, the tool's default engine
     - -0.046
     - 0.063
     - +0.002
     - 0.007
   * - cuts at the LEF's resistance, the engine of ``tools/extraction.tcl`` (now the flow)
     - -0.022
     - 0.033
     - -0.000
     - 0.005

Fast-corner rows from the second line on use the rules scaled by 0.88.

Fix
---

``flow/common/cut_resistance.tcl`` reads the cut resistances from the
technology LEF and sets them after the platform's table wherever the flow loads
a design, and then reads the tool's extraction settings from ``tools/extraction.tcl``. The repair after routing
works on the slow corner's capacitance with a hold margin of 0.10 ns, because
one extraction serves both corners there, and its closing report extracts each
corner on its own capacitance (0.88 times nominal for fast). The flow now reads
the slow corner about 20 ps pessimistic. ``make correlation`` repeats the
comparison on the current layout and fails where the two differ by more than
30 ps on any of the 20 endpoints. On the layout of run 15 it fails at the slow
corner (33 ps) and passes at the fast one (5 ps).

On the closed layout (run 24, commit 7603235) the fast corner still agrees
within 3 ps, but the slow corner reads 60 to 106 ps pessimistic in the flow
(mean 71 ps), and no other engine version read closer there (106 to 122 ps).
The merge band is denser than run 15's column, which gives more coupling, but
the cause was not traced, so the 30 ps aim stands missed at the slow corner,
on the safe side. ``make correlation`` fails on that layout and is kept as a
listed miss.

The first lines of each table of run 24 (``build/checks/correlation``, sign-off
against the flow, ns)::

   endpoint                              sign-off   flow    difference
   u_merge.e11_keys[222]$_DFF_PP0_/D     0.127      0.061   -0.066
   u_merge.e11_keys[227]$_DFF_PP0_/D     0.145      0.085   -0.061
   u_merge.e11_keys[164]$_DFF_PP0_/D     0.157      0.063   -0.094
   largest difference 0.106 ns over 20 endpoints (limit 0.030)

   u_sram_b1_k3.u_macro/A_ADDR[1]        0.094      0.095   +0.000
   u_sram_b1_k2.u_macro/A_ADDR[4]        0.095      0.097   +0.001
   largest difference 0.003 ns over 20 endpoints (limit 0.030)
