Runs
====

Every run below was made with ``make LEVEL=mtna_top THREADS=8 all``, or by
``make ci``, which bring the partition and its views up to date first. Timing
is the placement estimate at the slow corner with 5% OCV and ideal clocks.
The routed runs give sign-off's slow-corner setup and fast-corner hold for
the partition (functional mode), and the flow's final check (both corners,
the flow's own extraction) for the top. The routed partition has no router
violation; the top had 12 in run ``top_routing`` and 10 in runs
``top_closure`` and ``top_final``, whose intermediate runs are in the record of
``top_closure``, and none from ``top_eco`` on. From ``top_eco`` on the top's
figures are the final check's after the repair stage on the routed wires,
except for ``top_eco``, whose figure is from before that stage. Utilization is given
at the floorplan after the scan swap and after placement. Overflow counts the
tracks that global routing left over the layers' capacity, and DRC the
router's violations at the end of the flow; overflow was recorded from run
``top_rows`` on. A run stopped before its end gives the figures of the last
stage it reached: ``top_s16c`` its routed setup ahead of the repair stage,
``top_s16f`` the setup and overflow of its global routing, and ``top_s16h``
the repair stage's own. ``partition_s16a`` had no sign-off run and gives the
flow's final check. Of the sixth round, ``top_s17a`` and ``top_s17b`` give
the repair stage's own figures, ``top_s17c`` its global routing's, and
``top_s17e`` was stopped in the repair stage; ``top_s17d`` to ``top_s17h``
share one routed database, which the repair stage took on in turn. Of the
seventh round, ``top_s18a`` gives its global routing's figures (it stopped in
the repair stage), ``top_s18d`` shares ``top_s18c``'s routed database, and
``top_s18e`` gives the repairs of its global routing stage, where it was
stopped. Of the eighth round, ``top_s19a`` was stopped in global routing,
``top_s19c`` gives the functional pass's start on its routed database, where
the repair stage stopped, and ``top_s19d`` to ``top_s19f`` are the repair
stage of later commits on that same database. Of the ninth round, ``top_s21b``
and ``top_s21d`` were stopped in the repair stage and give their global
routing setup and the router's violations, and ``partition_s21a`` is the
partition built again from unchanged scripts. The eleventh round's runs give
the repair stage's own figures at its end. Cells counts the routed level's
instances where the SLVT count read them.

================= ========= ======== ========= ========= ======== ======== ===== ======== ============= =============
Run               Level     Stage    WNS (ps)  TNS (ps)  Hold     Overflow DRC   Cells    Start util.   Placed util.
================= ========= ======== ========= ========= ======== ======== ===== ======== ============= =============
first_placement   mtna_port placed   +51.1     0         +15.6    n/a      n/a   51,372   68%           80.9%
first_placement   mtna_top  placed   -347.9    -4,616    +18.3    n/a      n/a   137,215  n/a           68.4%
clock_gating      mtna_port placed   +50.3     0         +16.4    n/a      n/a   40,669   n/a           82.1%
clock_gating      mtna_top  placed   -363.5    -363.5    +8.8     n/a      n/a   118,579  n/a           67.9%
reset_release     mtna_top  placed   +19.8     0         +8.5     n/a      n/a   n/a      62.1%         68.5%
strip_outline     mtna_port placed   +40.8     0         +17.6    n/a      n/a   41,919   67.7%         71.4%
strip_outline     mtna_top  placed   +26.0     0         +8.6     n/a      n/a   111,356  62.1%         68.3%
partition_routing mtna_port routed   -196      n/a       -2.3     n/a      0     n/a      n/a           n/a
partition_closure mtna_port routed   +30.2     0         +6.1     n/a      0     n/a      67.7%         71.1%
top_routing       mtna_top  routed   +30.1     0         +8.3     n/a      12    96,019   61.5%         n/a
top_closure       mtna_top  routed   -48.4     -191.8    +3.1     n/a      10    n/a      61.5%         n/a
top_final         mtna_top  routed   +11.1     0         +5.5     n/a      10    n/a      61.5%         66.2%
top_eco           mtna_top  routed   -52.2     -584.5    +3.0     n/a      0     n/a      61.5%         n/a
partition_release mtna_port routed   +16.4     0         +9.3     n/a      0     n/a      67.7%         n/a
top_slew          mtna_top  routed   -27.7     -642.9    +8.8     n/a      0     n/a      61.5%         n/a
top_branch        mtna_top  routed   -3.5      -5.5      +10.0    n/a      0     n/a      61.5%         n/a
top_release       mtna_top  routed   +0.9      0         +9.8     n/a      0     n/a      61.5%         n/a
top_rows          mtna_top  routed   -44.8     -44.8     +8.0     0        105   n/a      61.6%         n/a
top_gap           mtna_top  routed   +16.2     0         +9.6     0        0     n/a      61.6%         n/a
top_pointer       mtna_top  routed   +39.4     0         +8.7     0        0     n/a      61.6%         n/a
top_lanes         mtna_top  routed   +19.2     0         +8.4     0        0     n/a      61.6%         n/a
top_channel       mtna_top  routed   +19.0     0         +9.3     0        0     n/a      61.6%         n/a
top_shift         mtna_top  routed   -4.8      -4.8      +10.3    0        0     n/a      61.6%         n/a
top_round2        mtna_top  routed   +3.2      0         +10.3    0        0     n/a      61.6%         66.3%
top_round3        mtna_top  routed   -27.2     -27.2     +10.0    0        0     n/a      61.6%         n/a
top_s14a          mtna_top  routed   +9.2      0         +10.0    n/a      0     n/a      61.6%         n/a
top_s14b          mtna_top  routed   -612.0    n/a       +11.3    n/a      0     n/a      61.6%         n/a
top_s14c          mtna_top  routed   +26.0     0         +10.0    0        0     n/a      61.6%         66.9%
top_s14d          mtna_top  routed   +31.3     0         +10.5    0        0     n/a      61.6%         66.8%
top_s15a          mtna_top  routed   +31.2     0         +10.2    0        0     n/a      61.6%         66.8%
top_s15b          mtna_top  routed   +17.9     0         +10.0    n/a      0     n/a      61.6%         n/a
top_s15c          mtna_top  routed   +15.1     0         +11.3    n/a      0     n/a      61.6%         66.3%
partition_s16a    mtna_port routed   +17.4     0         +8.2     n/a      0     n/a      67.7%         n/a
partition_s16b    mtna_port routed   +16.9     0         +1.3     n/a      0     43,061   67.7%         71.2%
top_s16a          mtna_top  repair   n/a       n/a       n/a      n/a      n/a   n/a      61.6%         n/a
top_s16b          mtna_top  routed   +28.0     0         +11.2    n/a      0     113,288  61.6%         66.4%
top_s16c          mtna_top  repair   -277.8    n/a       +10.2    n/a      n/a   n/a      61.6%         n/a
top_s16d          mtna_top  routed   +30.4     0         +10.8    n/a      0     116,478  61.6%         n/a
top_s16e          mtna_top  routed   +0.2      0         +10.6    n/a      0     n/a      61.6%         n/a
top_s16f          mtna_top  routing  -1,180.1  n/a       n/a      183,322  n/a   n/a      61.6%         n/a
top_s16g          mtna_top  routed   +0.2      0         +10.6    n/a      0     n/a      61.6%         n/a
top_s16h          mtna_top  repair   +0.0      0         +10.6    n/a      n/a   n/a      61.6%         n/a
top_s16i          mtna_top  routed   +7.0      0         +10.6    n/a      0     n/a      61.6%         n/a
top_s16j          mtna_top  routed   +6.4      0         +9.8     n/a      0     n/a      61.6%         n/a
top_s16k          mtna_top  routed   +6.4      0         +10.6    n/a      0     n/a      61.6%         n/a
partition_s17a    mtna_port routed   +9.7      0         +4.7     n/a      0     42,933   67.8%         71.4%
top_s17a          mtna_top  repair   -246.5    n/a       +10.4    9,967    47    n/a      n/a           n/a
top_s17b          mtna_top  repair   -434.7    n/a       +10.1    5,220    76    n/a      n/a           n/a
top_s17c          mtna_top  routing  0.0       0         n/a      3,094    n/a   n/a      n/a           n/a
top_s17d          mtna_top  routed   +7.6      0         +10.8    1,014    0     n/a      n/a           n/a
top_s17e          mtna_top  repair   n/a       n/a       n/a      1,014    n/a   n/a      n/a           n/a
top_s17f          mtna_top  routed   +7.2      0         +10.8    1,014    0     n/a      n/a           n/a
top_s17g          mtna_top  routed   +7.2      0         +10.8    1,014    0     n/a      n/a           n/a
top_s17h          mtna_top  routed   +7.7      0         +10.8    1,014    0     117,915  62.3%         67.3%
partition_s18a    mtna_port routed   +9.7      0         +4.9     n/a      0     42,934   67.8%         71.4%
top_s18a          mtna_top  routing  -166.1    -10,449   n/a      2,385    0     n/a      n/a           n/a
top_s18b          mtna_top  routed   +36.7     0         +5.5     n/a      0     n/a      n/a           n/a
top_s18c          mtna_top  routed   +23.0     0         +10.2    4,053    0     n/a      n/a           n/a
top_s18d          mtna_top  routed   +23.0     0         +10.3    4,053    0     118,199  62.4%         67.0%
top_s18e          mtna_top  routing  -140.0    -1,081    -1,357.6 n/a      n/a   n/a      n/a           n/a
top_s19a          mtna_top  routing  n/a       n/a       n/a      n/a      n/a   n/a      n/a           n/a
top_s19b          mtna_top  routed   +39.8     0         +10.6    2,407    0     n/a      n/a           n/a
top_s19c          mtna_top  routed   -200.6    n/a       n/a      6,404    0     n/a      n/a           n/a
top_s19d          mtna_top  routed   +10.9     0         +10.1    6,404    0     n/a      n/a           n/a
top_s19e          mtna_top  routed   +5.0      0         +2.3     6,404    0     121,722  62.4%         67.2%
top_s19f          mtna_top  routed   +4.8      0         +2.3     6,404    0     122,560  62.4%         67.2%
partition_s21a    mtna_port routed   +9.7      0         +4.9     n/a      0     42,934   67.8%         71.4%
top_s21a          mtna_top  routed   +11.3     0         +11.1    n/a      0     121,692  62.4%         67.6%
top_s21b          mtna_top  routing  -151.7    n/a       n/a      n/a      1,749 n/a      n/a           n/a
top_s21c          mtna_top  routed   +10.8     0         +10.1    0        0     121,240  64.2%         69.4%
top_s21d          mtna_top  routing  -168.3    n/a       n/a      n/a      74    n/a      n/a           n/a
top_s23a          mtna_top  routed   +10.8     0         +10.1    0        0     120,880  64.2%         69.6%
top_s24a          mtna_top  routed   +11.4     0         +10.4    n/a      0     n/a      64.2%         n/a
top_s24b          mtna_top  routed   -22.4     n/a       +4.0     n/a      81    n/a      n/a           n/a
top_s24c          mtna_top  routed   +10.2     0         +10.0    n/a      0     n/a      n/a           n/a
top_s24d          mtna_top  routed   +18.3     0         +10.3    n/a      94    n/a      n/a           n/a
top_s24e          mtna_top  routed   +25.5     0         +8.9     n/a      0     121,575  64.3%         69.7%
partition_s25a    mtna_port routed   +16.2     0         +6.0     n/a      0     43,293   67.9%         71.3%
top_s25a          mtna_top  routed   +11.7     0         +6.9     n/a      0     126,015  64.3%         n/a
top_s25b          mtna_top  routed   +13.9     0         +10.1    n/a      0     125,972  64.3%         n/a
================= ========= ======== ========= ========= ======== ======== ===== ======== ============= =============

Placed utilization counts tap cells in every row but the last two, which
follow the specification's rule and leave them out.

Records:

- ``first_placement.rst``
- ``clock_gating.rst``
- ``reset_release.rst``
- ``strip_outline.rst``
- ``partition_routing.rst``
- ``partition_closure.rst``
- ``top_routing.rst``
- ``signoff_summary.rst`` (the whole sign-off runs of both levels)
- ``closure.rst`` (runs ``top_eco`` to ``top_release`` and ``partition_release``)
- ``closure_round2.rst`` (runs ``top_rows`` to ``top_round3``)
- ``closure_round3.rst`` (runs ``top_s14a`` to ``top_s14d``)
- ``closure_round4.rst`` (runs ``top_s15a`` to ``top_s15c``)
- ``closure_round5.rst`` (runs ``partition_s16a`` to ``top_s16k``)
- ``closure_round6.rst`` (runs ``partition_s17a`` and ``top_s17a`` to ``top_s17h``)
- ``closure_round7.rst`` (runs ``partition_s18a`` and ``top_s18a`` to ``top_s18e``)
- ``closure_round8.rst`` (runs ``top_s19a`` to ``top_s19f``)
- ``closure_round9.rst`` (runs ``partition_s21a`` and ``top_s21a`` to ``top_s21d``)
- ``closure_round10.rst`` (run ``top_s23a``, and the last whole sign-off run
  of ``top_s21c``)
- ``closure_round11.rst`` (runs ``top_s24a`` to ``top_s24e``)
- ``closure_round12.rst`` (runs ``partition_s25a``, ``top_s25a`` and ``top_s25b``)
- ``make_signoff.rst`` (the ``make signoff`` run from a clean checkout that built
  ``top_release`` and ``partition_release``)
