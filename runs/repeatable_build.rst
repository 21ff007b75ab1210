Repeatable build
================

Release 1.0 was built twice from its commit, each time from an empty build
folder on eight threads, and the two chips differed: the sign-off setup slack
at slow was 0.107 ns in run 26 and 0.021 ns in the second build, with 62,979
against 62,930 placed cells. This record finds the first stage that differs,
its cause and the fix.

Stage by stage
--------------

A third build of the same RTL and scripts (commit ``1694801``, whose chip
inputs equal those of ``3afad3c``) was run from an empty folder on eight
threads to the clock-tree stage and compared with run 26. Each database was
written out as DEF in a session of its own and hashed, and the logs were
compared with their times taken out.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26 against the third build
   * - synthesis (``synth.v``)
     - same hash
   * - floorplan, scan, power grid
     - same DEF hash, same log
   * - placement
     - same DEF hash, same log
   * - clock tree
     - same log up to the last ``optimize_mirroring``, which mirrored 26,227
       cells in run 26 and 26,225 in the third build (26,226 in run 24);
       two instances differ in orientation, nothing else

The clock-tree stage runs the resizer (repair of nets, setup and hold, with
eight threads) and then, in the same session, ``detailed_placement`` and
``optimize_mirroring``. Everything up to the mirroring repeats, including
every resizer report and the legalized wire length (3,605,774.0 um in both).
The mirroring then breaks ties between equal orientations differently.

``optimize_mirroring`` on the third build's clock-tree database, read from
disk in a fresh session, mirrored 4,238 cells in each of four runs, two of
them with address-space randomization turned off (``setarch -R``): in a
session that starts from a database on disk it repeats. What differs between
two builds is the state that the earlier commands of the same session leave
in memory, such as the order in which the resizer's threads created objects.

Fix
---

The mirroring now runs only right after a database is read from disk: at the
start of the global-route stage on the clock-tree database, and at the start
of the clock-tree stage on the placed database, in place of the end of the
placement and clock-tree stages.

Stages after the tree
---------------------

The stages after the tree were run twice from the third build's clock-tree
database, with the fix in the global-route stage, in two build folders on
eight threads each, side by side. Every database repeats:

.. list-table::
   :header-rows: 1

   * - Stage
     - Two runs from the same clock-tree database
   * - global route (mirroring, routing, antenna repair)
     - same DEF hash, same log
   * - detailed route
     - same DEF hash, same log (0 router violations)
   * - first and second ECO round
     - same DEF hash, same log
   * - final database
     - same DEF, netlist and log; the extracted SPEF files differ only in
       their date line

Both ended at the flow's final setup WNS of 0.038 ns at slow and hold WNS of
0.062 ns at slow and 0.049 ns at fast. The resizer, global and detailed
routing and extraction therefore repeat at a fixed thread count, and the one
step that did not was the mirroring in a session that had run the resizer.

Clean builds with the fix
-------------------------

Commit ``ccfc651`` (the first release 1.1 RTL, with the fix) was built twice
from empty build folders in two clean clones, on eight threads each, to the
clock-tree stage (runs 28 and 28b in the run table). The netlists, the DEF of
every stage from the floorplan to the clock tree and the logs are the same:

.. list-table::
   :header-rows: 1

   * - Stage
     - DEF hash (first 16 digits) in both builds
   * - synthesis (``synth.v``)
     - same file
   * - floorplan
     - ``c88813bee72f43e7``
   * - scan
     - ``e85bde7466e8b456``
   * - power grid
     - ``da0db3f0b2358b21``
   * - placement
     - ``1c2fbbd5e52c4b7d``
   * - clock tree
     - ``ae1cc5d248520ab0``

With the stages after the tree shown to repeat from one clock-tree database
above, a clean build of one commit at a fixed thread count gives one chip.
Release figures are therefore those of a clean build, and a second clean build
through the clock-tree stage shows that a release repeats. The thread count
still changes the result: the chip is built on eight threads (``THREADS``).
Not checked: the GDS streams of the two routed builds were not compared byte by
byte, since their DEF, netlist and SPEF already agree.

Release 1.1 candidate, runs 31 and 31b
--------------------------------------

Commit ``6ddd2de``, the commit of the release 1.1 candidate, was built from an empty build
folder in a second clean clone on eight threads to the clock-tree stage (run 31b), while run
31 built the candidate in its own clone. Both gave the same ``synth.v`` (SHA-256 ``68f300118b1eca95``)
and the same DEF at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - DEF hash (first 16 digits) in runs 31 and 31b
   * - floorplan
     - ``c88813bee72f43e7``
   * - scan
     - ``e85bde7466e8b456``
   * - power grid
     - ``da0db3f0b2358b21``
   * - placement
     - ``1c2fbbd5e52c4b7d``
   * - clock tree
     - ``a46406a8a57b91e6``

The stages up to placement repeat those of runs 28 and 28b, since the RTL and their scripts
are the same. Run 31b stopped after the clock tree, and the stages after it were not
repeated for this commit.

Runs 33, 33b and 34
-------------------

Commit ``9db192e`` (the tree stage moves clock gates that stand away from their loads) was
built from empty build folders in two clean clones on eight threads: run 33 to the first ECO
round, run 33b to the clock tree. Both gave the same ``synth.v`` as runs 31 and 31b
(``68f300118b1eca95``), and the same DEF at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - DEF hash (first 16 digits) in runs 33 and 33b
   * - floorplan
     - ``c88813bee72f43e7``
   * - scan
     - ``e85bde7466e8b456``
   * - power grid
     - ``da0db3f0b2358b21``
   * - placement
     - ``1c2fbbd5e52c4b7d``
   * - clock tree
     - ``d919049d72306b9b``

The placement is that of runs 31 and 31b, and the clock tree differs from theirs by the
moved gates. Run 34 built commit ``8f4a714``, which changes only the ECO script, from a
third clean clone; it was stopped in its first ECO round. Its clock-tree and detailed-route
databases are byte for byte those of run 33 (compared with ``cmp``), so a clean build of
these stages repeats through the detailed route.

Release 1.1, runs 38 and 38b
----------------------------

Run 38 is the release command in a clean clone of ``acf43c9`` on eight threads. Before its
sign-off run began, the clone was fast-forwarded to ``5449ee5``, which changes only records,
documents and the pending list, none of them an input of a stage, so that the sign-off run
read the pending list of the release commit. Run 38b built ``acf43c9`` to the clock tree in
a second clean clone at the same time, also on eight threads. Both gave the ``synth.v`` of
runs 31 to 33 (``68f300118b1eca95``) and, at every stage through the clock tree, the DEF
hashes of runs 33 and 33b in the table above, so a clean build of the release repeats
through the tree. Run 38's clock-tree and detailed-route databases are byte for byte those
of run 33 (``cmp``): between ``9db192e`` and ``acf43c9`` only the ECO script, the ECO's
settings, the pad-list script and files that no stage reads changed.
