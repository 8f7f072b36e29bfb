Flat timing, earlier runs
=========================

The integration notes (Flat timing) give the present run. These are the runs
before it, in order, as they were recorded when each was current.

A run on the top's clock-tree database (``make flat-timing FLAT_STAGE=6_cts``
at commit baeabd9) has the top's parasitics estimated, so its figures are
estimates. Worst slack in ps:

================  ======  ===========  ============  =============  ============  ==========  ============
check             flat    flat, top    flat, tiles   flat, finder   top on views  tile alone  finder alone
================  ======  ===========  ============  =============  ============  ==========  ============
setup SS, func    27.3    27.3         45.8          36.6           27.3          45.8        36.6
hold SS, func     24.8    24.8         39.3          42.5           24.8          39.3        42.5
hold FF, func     10.2    10.2         15.2          18.3           10.2          15.2        18.3
hold SS, shift    24.8    24.8         39.3          42.5           24.8
hold FF, shift    10.2    10.2         15.2          18.3           10.2
================  ======  ===========  ============  =============  ============  ==========  ============

``mbist`` gives the ``func`` figures. A column of a level counts the paths
that end at its registers. The flat figures equal the top's on the
partitions' views and each partition's own, because the views are written
with the partitions' clocks propagated and so hold their insertion delay.
An earlier run, on views written with ideal clocks, had hold failing by 29.5
ps at FF on paths into the partitions and by 127.5 ps in ``shift`` between the
register port's and the core's registers, which the flow did not repair in
that mode. Both causes are fixed in the flow (views with propagated clocks,
and ``shift`` among the top's repair modes).

The flow's extraction refuses the routed top while its layout has shorts, so
``make flat-timing`` at ``8_finish`` fails on the missing file. With
``FLAT_TOP_SPEF`` naming the sign-off command's extraction of the same layout
(commit 97ebb91, the top's layout of commit baeabd9), the run gives setup
-52.8 ps at SS from ``res_ready`` into the collector's output register, where
sign-off on the views reads -41 ps, and hold +25.1 ps at SS and +10.0 ps at FF
in every mode. The partitions' paths time as in the partitions alone.
``make signoff`` passes that file when the flow's own is missing.

In ``make signoff`` at commit c9a2b70 the same run on the sign-off command's
extraction of that build's top gave, in ps:

================  ======  ===========  ============  =============  ==========  ============
check             flat    flat, top    flat, tiles   flat, finder   tile alone  finder alone
================  ======  ===========  ============  =============  ==========  ============
setup SS, func    -45.8   -45.8        45.8          36.6           45.8        36.6
hold SS, func     21.5    21.5         39.3          42.5           39.3        42.5
hold FF, func     9.7     9.7          15.2          18.3           15.2        18.3
hold FF, shift    10.4    10.4         15.2          18.3
================  ======  ===========  ============  =============  ==========  ============

Sign-off on the views reads -32 ps for the same setup miss from
``res_ready`` and +10.4 ps of hold. The run fails on the setup miss.

With the collector's skid register (commit e18e7a1), the run on the flow's own
extraction of the top of commit 3256bc4 (flow of commit dbca21d) passes, in
ps:

================  ======  ===========  ============  =============  ============  ==========  ============
check             flat    flat, top    flat, tiles   flat, finder   top on views  tile alone  finder alone
================  ======  ===========  ============  =============  ============  ==========  ============
setup SS, func    17.6    17.6         37.2          36.6           16.6          27.3        36.6
hold SS, func     25.0    25.0         43.5          42.5           25.0          38.2        42.5
hold FF, func     9.5     9.5          18.3          18.3           11.2          9.4         18.3
hold FF, shift    11.2    11.2         18.3          18.3           11.2
================  ======  ===========  ============  =============  ============  ==========  ============

The tile's own column reads its flow's figures, under which sign-off reads
+45.9 ps of setup and +13.2 ps of hold.

The run on the top of commit 90db6ea, whose ECO stage routed 12 detoured nets
again, gave the same figures in every column: the nets lie off the worst
paths.

