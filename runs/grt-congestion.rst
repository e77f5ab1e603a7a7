====================================================
grt-1 and grt-2: global routing over the bank stacks
====================================================

Global routing of the clock-tree database of ``cts-1`` first used one
capacity adjustment of 0.3 on every signal layer, M2 to M7. It overflowed,
and it was slow: the tree's clock nets carry a non-default rule, and the
router gave them up one net at a time (``GRT-0273 Disabled NDR (to reduce
congestion)``) with an extra rip-up round for each::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              317119        104764           33.04%             1 /  0 /  4
    M3              436634        246199           56.39%             0 /  2 / 147
    M4              326647         77830           23.83%             3 /  1 / 164
    M5              372594        156413           41.98%             1 /  2 / 88
    M6              315602         90726           28.75%             3 /  1 / 341
    M7              321085         64352           20.04%             0 /  2 / 72
    Total          2089681        740284           35.43%             8 /  8 / 816

The overflow sat in columns at x of about 34 um and 70 um, the two edges of
the central strip, where the wires that cross the inner bank stacks come
down to the logic. Over a bank only M5 to M7 are free, and M6 is the one
horizontal layer among them, so the bank read data, the bank commands and the
west-edge interface all cross on M6 and drop to M2 to M4 at the strip's edge.
The average use was only 35%.

The upper layers have a wide pitch and few pin accesses, so they lose less to
the detailed router than M2 to M4 do. grt-2 kept 0.3 on M2 to M4 and used
0.1 on M5 to M7:

=======  ====================  ========  ===========  ========
Run      Adjustment            Overflow  Use (%)      Time
=======  ====================  ========  ===========  ========
grt-1    0.3 on M2 to M7       816       35.4         3 min 23 s, with 2 rip-up rounds
grt-A    0.2 on M2 to M7       70        30.5         1 min 12 s
grt-2    0.3 on M2 to M4,      0         29.8         1 min 8 s
         0.1 on M5 to M7
=======  ====================  ========  ===========  ========

The routing stage uses the settings of grt-2. Detailed routing with them
had not been run when this record was written.
