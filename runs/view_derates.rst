===================================
Derates in the partition's views
===================================

Flat timing read hold misses of 3.1 ps on ``col_in_data`` into the
partitions at FF, and setup misses on ``scan_in`` into ``u_partition7`` at
SS, where the sign-off, which times each partition by its Liberty view,
read +6.7 ps and more (``top_trunk_route.rst``, ``clean_rebuild.rst``).
This record gives the cause and the change of d46e732.

1 Cause
=======

The partition's abstract session (``flow/pim_partition/abstract.tcl``) was
run twice at FF on the clean rebuild's routed partition (32e5055), once with
the SDC's derates and once with every derate set to 1.0. The two views had
the same value in all 313 ``hold_rising`` and 313 ``setup_rising`` arcs:
``write_timing_model`` leaves ``set_timing_derate`` out. The top's SDC
derates a view's delay arcs as cells, but not its check arcs. A top timed by
the view therefore leaves out 5% of the partition's clock insertion and of
its input path delay, about 10 ps of hold at FF on ``col_in_data``, where
the capture clock reaches the column register 144 ps after the partition's
clock pin.

2 Change
========

After ``write_timing_model``, the abstract session times every input with
its input delay at 0 against the clock port, once with the derates and once
with them at 1.0, and raises each ``setup_rising`` and ``hold_rising``
constraint by the slack that the derates take from that input's worst path,
rise and fall apart. A check arc that is not a scalar, an arc without a path
and a derate that improves a slack stop the session. The view's delay arcs
are left as written, since the top derates those. On the clean rebuild's
partition the raise was as follows::

    fast     abstract: 1252 check constraints raised by the derates, 7.35 to 14.53 ps
    typical  abstract: 1252 check constraints raised by the derates, 9.07 to 18.20 ps
    slow     abstract: 1252 check constraints raised by the derates, 12.05 to 24.87 ps

3 Effect on the sign-off
========================

The sign-off's slack group ran on the top of 24cf35e
(``top_trunk_route.rst``) with the new views of the same partition
(``signoff run signoff/nilgiri_pim.toml --only slack -j 3 -D views=...``).
Before, it read hold +6.7 ps and setup +39.8 ps. With the new views it
reads the flat session's hold misses on the same path::

    fail hold/shift/FF: -0.003495 ns (at least 0), col_in_data[689] to u_partition2/col_in_data[177]; 261 of 5504 endpoints miss, by 0.2962 ns in all
    fail hold/capture/FF: -0.003577 ns (at least 0), col_in_data[689] to u_partition2/col_in_data[177]; 278 of 5504 endpoints miss, by 0.3184 ns in all
    figures: period_ns=1.111 setup_slack_ns=0.023027 hold_slack_ns=-0.003577

Flat timing on the same databases read -3.0 ps (shift) and -3.1 ps
(capture) there. The sign-off and the flat session now agree within
0.5 ps on these endpoints, and the top's own repairs, which read the views,
see the misses. The three remaining ``FAIL`` lines of that run were stale
pending rows of the clean rebuild of 32e5055.

4 Not done
==========

* The top's own hand-off model (``flow/nilgiri_pim/abstract.tcl``) was not
  changed: its checks carry no OCV, as the integration notes say.
* Output arcs were not changed. The top derates them as cells, 5% each way;
  the register file's 10% inside the partition is not in them, and no
  output path of the partition passes through a register file.
