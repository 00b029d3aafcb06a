==========================================
Bank Clock Tree Trial with the Stock Step
==========================================

1 Run
=====

Run T1 took the placed bank of run P2 through ORFS's stock clock tree step
(``do-cts``, 6 threads, ``HOLD_SLACK_MARGIN`` of 20 ps) to see what the
project's own clock step must handle. It is a trial outside the make flow
and its database is not used further. The step stopped in hold repair::

    [INFO RSZ-0046] Found 4104 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3439 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

2 Findings
==========

The tree builder put the 32 regfile clock pins and all 36 clock gates on one
"macro" tree of 68 sinks with an average sink wire of 184 um, and the 20
ungated registers on a tree of their own. The gated branches below the clock
gates were then built one by one and not balanced against each other.

The worst hold miss was -346.6 ps at a scan input
(``g_lane[3].u_lane.addend_b0[31]/SI``). The flow's SDC leaves ``scan_en``
free, so the shift paths are timed at 1 GHz, and a chain that steps from one
gated branch to another sees the full skew between them.

Setup repair after the tree met 517 misses at the ``ret_data`` outputs
(-201 ps at first, -84.6 ps after 5,151 resizes). The stock step does not read
the SDC again once the tree is built, so the port budgets still counted from
an ideal clock and not from the mean clock arrival.

3 What follows
==============

The project's clock step must: keep the regfile clock pins and the clock
gates on the register tree and balance the gated branches against the free
one; read the SDC again after the tree (``set clock_tree_built 1``) before
any repair; and stitch chains so that each stays within one gated branch
where it can, or repair shift hold with the skew known. These go into the
clock file of each level in the first full pass.
