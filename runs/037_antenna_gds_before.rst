===========================================================
Antenna ratios on the GDS of the layout without SRAM diodes
===========================================================

Run 037 rebuilds commit e4da407 (the layout of run 036) to its final
database, to measure its GDS with the antenna check of the GDS
(``scripts/antenna_gds.sh``) before the SRAM diodes go in.

Run
===

``make signoff THREADS=8`` from a clean checkout of commit e4da407 with an
empty build folder, on a machine with 15 cores and 47 GiB. The base flow
reached its final GDS (detailed route 1,100 s, antenna stage 1,630 s, final
15 s); eco_electrical read setup +0.273 ns at slow, as in run 036. The
sign-off lanes were then stopped, since the run's purpose was the GDS: no
sign-off verdict, own check or ECO database of this run is on record.

Antenna check of the GDS
========================

``scripts/antenna_gds.sh`` of commit ae4b38b on the base final GDS, with 4
threads: the deck ran in 1,426 s and the check FAILED, which is the failure
on a bad input that the check is expected to show.

    rules checked: 31
    gates over the Ant.b limit: 4
      gate at (1284.47, 285.28) um: 250.1 up to Metal4, first over at Metal4
      gate at (1284.47, 283.47) um: 250.1 up to Metal4, first over at Metal4
      gate at (271.94, 736.14) um: 200.5 up to Metal4, first over at Metal4
      gate at (271.94, 734.48) um: 200.5 up to Metal4, first over at Metal4
    other markers: 0

The first two polygons lie inside ``u_capture_store.u_capture_b.u_macro``,
behind its input ``A_ADDR[7]`` (net ``net40354``), the input that the GDS of
commit e4da407 is known to break the rule on (252 at Metal4 by another
count). The other two lie inside ``u_correlator_b.cell_4486``
(``sg13g2_nand2_1``), whose inputs are ``net39897`` (driven by
``place39897``, ``sg13g2_buf_8``) and ``_13181_``; which input's gates they are
was not looked into. ``check_antennas`` passed both nets in the flow.
