===============================================
route-10: closure run of release 1.1's commit
===============================================

route-10 builds commit bd4ea3c, the commit of release 1.1, in a fresh clone
with an empty build folder, so that the release's ``--release`` run has an
independent record to compare with. It was started at 7c5fb6d, whose flow
inputs are those of bd4ea3c, and the clone was brought to bd4ea3c before its
sign-off step. Up to the cts stage it ran at seven threads (held to cores 0
to 6 from the tree stage on).

Its detailed route was stopped twice by the kernel's out-of-memory killer:

.. code-block:: text

   Out of memory: Killed process 7096 (openroad.bin) total-vm:30467748kB, anon-rss:29679664kB
   Out of memory: Killed process 27331 (openroad.bin) total-vm:30624180kB, anon-rss:29821648kB

The first time the release run's own detailed route had started beside it,
and the second time the release run's sign-off. Detailed routing holds about
30 GB on this block and the ECO up to 35 GB, on a machine of 48 GB, so two
builds cannot route side by side. After the release run had ended, route-10
resumed from its own global route with fourteen threads (held to cores 0 to
13), and ran the detailed route, the ECO, the final stage, the views and the
whole sign-off.

Results
=======

.. code-block:: text

   SIGNOFF PASS lfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its project checks passed as the release's did (power: full 20.869 mW,
quarter 30.8%, idle 4.2%). Its ``runs/signoff.csv`` is the release's, line for
line. Its databases
against release 1.1's (MD5):

===========  ================================  =====
Output       route-10                          Equal
===========  ================================  =====
synth.v      31d742363d2964796fe80c4f9a55af1f  yes
scan.odb     7324c3dcd3e812e33659caa2761f76e7  yes
place.odb    1dddae0b9f123225af904bf8772477dc  no, one cell 0.162 um apart
gates.odb    40d3572ad717d6b04c53cddb440fe5cf  yes
tree.odb     94e2f6c05af1f45907414fedf4ba284e  yes
stitch.odb   3e9396f7b7a6ca8a06f036c15d1250a6  yes
cts.odb      6531115d9606ed4987b3d8027734491a  yes
groute.odb   b0e4b797574b6dbd9cbb78ec0b3e0203  no, 299 bytes differ
droute.odb   0206035ca76a7b7a192e326aef31edbf  yes
eco.odb      6824af8a2560a86967972ccbf81a1ab8  yes
final.odb    715ea770d20ca36dd8488b39a483a3aa  yes
===========  ================================  =====

The placement and the global route differ in a few bytes, and the stage after
each gives the same database, so the differences held nothing that a later
stage reads. The detailed route at fourteen threads equals the release's at
seven. The GDS files differ, because each stream carries its own date.

Stage times (s): detailed route 1,274 at fourteen threads (release 1.1:
2,578 at seven), ECO 1,017 and 118, final 177.
