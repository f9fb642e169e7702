==========================================
repeat-1.0: release 1.0 built on two hosts
==========================================

A clean ``make THREADS=8 signoff`` of 05374ab (flow inputs equal to release
1.0's c9206c5) on another machine of the same kind ended SIGNOFF PASS with 28
checks passed, but its databases were not byte for byte those of release 1.0.
The stage outputs compare as follows (MD5):

===========  ================================  ================================  =====
Output       Release 1.0 (this host)           Other host                        Equal
===========  ================================  ================================  =====
synth.v      77249b4bcf7110cc5529b6e5db791537  77249b4bcf7110cc5529b6e5db791537  yes
scan.odb     3a4ce4e8c9a795762700a3d7f96594b6  3a4ce4e8c9a795762700a3d7f96594b6  yes
place.odb    3242d311ed28266d982585632f8e8a9c  3242d311ed28266d982585632f8e8a9c  yes
droute.odb   1b4e025d69ac541f87bb9b0bedba13b1  e3ea9b044b2f45739cd53a83ab3aa15c  no
===========  ================================  ================================  =====

The other host's outputs of the stages between placement and detailed routing
(gates, tree, stitch, cts, groute) were not available, so the first stage that
differs between the hosts could not be read directly. On this host, release
1.0's detailed route was byte-identical to route-9's, built in another folder
on another day at the same thread count, so the flow repeats exactly when the
thread count and the host's conditions are the same.

To find which stage depends on the host's conditions, release 1.0's stages
after placement were run again from its own databases with eight threads, but
with the process held to four of the fifteen cores (``taskset -c 8-11``):

===========  ================================  =====
Output       Eight threads on four cores       Equal
===========  ================================  =====
gates.odb    a1558a4e26dc02c053a06f54066b0457  yes
tree.odb     81e4e282d3c5451234721b20eaab2101  yes
stitch.odb   07aa4a9f81973cbcbbd9474f4e131e6d  yes
cts.odb      050c266c59a818ac0c6350e1d6d5172b  no (release 1.0: 4b66b7ec96da5a689af441d9409888dc)
===========  ================================  =====

The cts stage (timing repair after the tree, ``flow/cts_repair.tcl``) is the
first stage whose database changes with the cores that its threads get. Run
twice more with eight threads held to one core (``taskset -c 14``), it gave
``050c266c59a818ac0c6350e1d6d5172b`` both times, the same as on four cores.
So the stage is repeatable for a given set of cores, and its result follows
how many cores the process may use, not only its thread count. Every later
stage starts from it, so its differences reach the routed database. A host
of the same kind that gives the process fewer cores than this one, or shares
them with other work, can therefore route differently from the same inputs.
