======================================================
Lane run r3: global route reserves on Metal2 to Metal4
======================================================

1. Cause
========

Runs r1 and r2 reserved 65%, 50% and 30% of the tracks on Metal2, Metal3
and Metal4 in the global route, the reserves advised for large IHP blocks
to shorten the detailed route. On the lane the global route then ended over
its reduced capacity, although every crowded gcell edge still had physical
tracks free: 2,861 tracks over on 2,075 edges in r1, and 2,838 on 1,982 in
r2. The router's own lines are kept with the tools' log excerpts.

The detailed route closed with no violation in both runs, in under 20 s,
so the large reserves bought no time here and only hid real congestion.

2. Trials at global route
=========================

Each trial read r2's clock tree database and ran the global route alone.
The trials are listed in the following table.

+---------------------------+-------------------+----------------+
| Reserve, Metal2 / 3 / 4   | Edges over        | Tracks over    |
+===========================+===================+================+
| 0.65 / 0.5 / 0.3          | 1,982             | 2,838          |
+---------------------------+-------------------+----------------+
| 0.5 / 0.4 / 0.2           | 292               | 333            |
+---------------------------+-------------------+----------------+
| 0.4 / 0.3 / 0.15          | 16                | 16             |
+---------------------------+-------------------+----------------+
| 0.3 / 0.2 / 0.1           | 1                 | 1              |
+---------------------------+-------------------+----------------+
| 0.3 / 0.2 / 0.05          | 1                 | 1              |
+---------------------------+-------------------+----------------+
| 0.25 / 0.2 / 0.1          | 0                 | 0              |
+---------------------------+-------------------+----------------+
| 0.2 / 0.15 / 0.1          | 2                 | 2              |
+---------------------------+-------------------+----------------+

The reserves of 0.25, 0.2 and 0.1 were taken. Metal2 keeps the largest,
since it crowds first.

3. After the change
===================

Runs r3 and r4 routed globally with no edge over capacity, before and after
the repairs on global routes, and the detailed route again ended with no
violation. The stages' times are compared in the following table.

+-------------------------------+--------+--------+--------+
| Figure                        | r2     | r3     | r4     |
+===============================+========+========+========+
| global route overflow         | 2,838  | 0      | 0      |
| (tracks)                      |        |        |        |
+-------------------------------+--------+--------+--------+
| detailed route violations     | 0      | 0      | 0      |
+-------------------------------+--------+--------+--------+
| route stage, wall             | 43 s   | 37 s   | 36 s   |
+-------------------------------+--------+--------+--------+
| worst setup at global route,  | -0.308 | -0.037 | +0.043 |
| before repair (ns)            |        |        |        |
+-------------------------------+--------+--------+--------+

The RTL changed between r2 and r3, so the slack at global route is not a
measure of the reserves alone.
