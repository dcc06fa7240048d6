===================================================
Top timing model: derates in checks, whole latency
===================================================

Release 1.0.1 listed two faults in the top's Liberty models, which
``make handoff`` writes with ``flow/nilgiri_pim/abstract.tcl``: their setup
and hold checks carried no OCV, and their clock tree paths did not describe
the tree (``clk`` at most 197.4 ps at SS, below every register latency, and
at FF a minimum of 261.1 ps above a maximum of 123.2 ps). This record gives
the cause of the second, the change made for both, and the prototype run on
build E's final databases (2 threads, outside make; nothing written into
build E), and the models of release 1.0.2's build K (section 4).

1 Cause of the clock tree values
================================

``report_clock_latency -include_internal_latency`` was run in the model's
session (derates and the source latency of ``axi_clk`` off, as
``write_timing_model`` sees the SDC). Every value of the old models equals
the network latency of the sink that the report names::

    SS clk rise->rise   187.85 network latency u_partition0/clk
                               197.41 network latency u_partition5/clk
                        236.69  300.26 internal clock latency
                        424.55  497.68 latency
    FF clk rise->rise   261.10 network latency u_ucode.g_word[7].g_byte[1].byte_value[4]$_DFF_P_/CLK
                               123.18 network latency u_partition5/clk
                          0.00  185.11 internal clock latency

``write_timing_model`` picks each clock's earliest and latest sink with the
partitions' internal latency (their models' clock tree paths) counted in, but
writes only the top's part of the delay to that sink. Where the sink is a
partition's clock pin, the value is short by the partition's own tree
(236.7 to 322.7 ps at SS, 145.0 to 192.7 ps at FF). OpenSTA's source
(``MakeTimingModel.cc``, ``findClkTreeDelays`` and ``makeClkTreePaths``) reads
the same way; the installed build's source was not read. The FF minimum of
261.1 ps is right: it is an ``axi_clk`` microcode register, which ``clk``
reaches through the test clock mux because ``test_mode`` is left free.

2 Change
========

The model is written to a draft, rewritten, and only then given its name.
Each setup and hold constraint is raised by what the derates take from the
slack of its worst path from the input, with the input delay at 0, found with
the derates on and then off, as the partition's model session does. Each
clock tree path is rewritten to the whole latency of the same report, after
checking that the old value equals the network part. The session stops on a
check arc it cannot parse, a missing path, a negative raise, a line of the
report it cannot place, or a clock tree value that is not the network
latency of its sink.

Each stop was seen once on a spoiled input at FF (a copy of the script, not
kept)::

    abstract: axi_rst_n setup_rising has a template_1 constraint, not a scalar
    abstract: no min path from cmd_valid (rise) for its hold_rising arc to clk
    abstract: clk max_clock_tree_path (positive_unate, rise) is 128.17557, not the network latency 123.17557 to u_partition5/clk

3 Prototype on build E
======================

The raises of all 8,812 check constraints ranged from 0.44 to 65.74 ps at
FF, 0.55 to 78.11 ps at TT and 0.76 to 104.11 ps at SS. Without the resets
(under 1 ps, since their bounds ignore clock latency) and ``scan_en`` (up to
66 ps at FF and 104 ps at SS, its setup paths reaching every scan mux) they
were 6.3 to 25.7 ps at FF and 10.2 to 40.7 ps at SS.

Flat sessions on build E under the same conditions (no port drivers, input
delay 0) gave the margins below, as the equivalent constraint in ps.

=================================  ========  ========  =========  ========
Port, check                        Flat      Old       Flat with  New
                                   no OCV    model     OCV        model
=================================  ========  ========  =========  ========
``cmd_valid`` rise hold, FF        213.79    213.79    231.46     231.45
``cmd_valid`` rise setup, SS       -311.35   -311.35   -282.02    -282.02
``col_in_data[1530]`` hold, FF     205.27    218.17    224.13     225.89
``col_in_data[1530]`` setup, FF    -186.37   -177.81   -167.85    -170.16
``col_in_data[1530]`` setup, SS    -287.06   -272.59   -255.94    -259.98
=================================  ========  ========  =========  ========

Into a top register the new model equals flat timing within 0.01 ps. Into a
partition, hold is 1.6 to 2.5 ps pessimistic and setup 2.3 to 4.0 ps
optimistic. That gap was already in the partition's model and was not
traced. The clock tree paths of ``clk`` became 424.55 / 497.68 ps at SS
and 261.10 / 308.29 ps at FF, against 428.21 / 499.82 and 261.10 / 308.40
in a flat session under the same conditions.

Each corner's session took 58 to 64 s, against 20 to 28 s before. The LEF
is unchanged.

4 Release build
===============

Build K of ``fc495a5`` (``rebuild_103.rst``) wrote the models on its final
databases: the three model targets were made in build K's folder with
``make`` on 2 threads after the top's flow, one corner a session, and
``make handoff`` then found them up to date. Each session raised all 8,812
check constraints:

======  ====================  ==================================
Corner  Raise (ps)            ``clk`` clock tree paths (ps)
======  ====================  ==================================
FF      0.45 to 64.41         min 105.64 to 260.29, max 112.45 to 310.23
TT      0.57 to 76.95         min 129.20 to 326.03, max 137.26 to 385.67
SS      0.77 to 103.30        min 170.62 to 444.81, max 483.68 to 552.80
======  ====================  ==================================

The ranges include the resets and ``scan_en``; the ranges without them
were not computed for this build. The clock tree path ranges are those
that the session's log gives for the rise and fall arcs together. Release
1.0.2's hand-off models are these.
