====================================
Run 051: release bars of release 3.0
====================================

``signoff run signoff/tdc_evb.toml --release -j 8 --out build/signoff/bars_tdc_evb`` ran on the build of run 050
(a clean clone of commit c082b60). The checkout was first brought to commit 75be979, whose ``runs/signoff.csv``
holds the record that run 050 wrote. The commits between change records, documents and ``signoff/pending`` alone,
so nothing was rebuilt, and ``runs/signoff.csv`` in the checkout equalled the committed one byte for byte. The
checkout stands beside the locked copy, so the lock check ran. Beside it ran only the STATUS hand mutants on the
sources (four simulations at a time, two minutes) and the drawing of the layout picture.

It took 2,932 s (49 minutes). The verdict lines::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2914 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdc_evb: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives verdict PASS, ``release`` true and nothing not run. The record comparison passed against run
050's record, and the figures equal run 050's: setup +1.951 ns (shift, ss), hold +0.092 ns, 104.0 mW, 43,457
synthesized cells without the SRAMs, 620,912 um2 of cells. The mutant check passed (29 of 30 and 17 of 20 caught),
with mutant 13 proved equivalent by the command itself and survivors 29, 91, 93 and 95 named in its notes, as in
run 050.

Release 3.0 is made with this run: it meets the mean insertion target (3.397 ns at ss against 3.5 ns; 4.549 ns in
release 2.1) and lowers the clock-tree power (17.78 mW; 17.86 mW in release 2.1), and no other target is worse.
The skew rose from 0.323 to 0.360 ns within its 0.4 ns bound. The clock-tree power still misses 15.40 mW and stays
in ``signoff/pending``.

The layout picture ``doc/layout.png`` was drawn from run 050's final DEF with the commands of ``make
layout-image``. The hand-off views of run 050 (``make handoff``, built by ``make signoff`` for the view check) stand
in the build: DEF, database, GDS, LEF, three Liberty views and SPEF files, the netlist, the constraints, the IHP
netlist and the wrappers, listed in ``manifest.txt``.

The STATUS hand mutants ran on the sources of commit 75be979: ``make status-mutants`` caught 19 of 19, all by the
bench's own checks, in 240 runs (128 s), and ``make status-mutants-case`` reported its three rewrites that change no
output as surviving.

Port results of run 050's build, from ``make own-checks`` (``build/checks/ihp-compare.log`` and
``build/checks/ihp-bench.log``): the IHP netlist, synthesized from the release 3.0 sources with ``sg13g2_slgcp_1``
in each of the 428 gates (49,414 cells), passed all twelve runs of the locked testbench. The sky130 routed
netlist's stream equals the IHP netlist's word for word on the sustained workload (2,884 words, 44 trailers, none
with DROPPED, in both) and on the overload run (7,397 words, 73 trailers, 68 with DROPPED, in both), as in release
2.1.

CI after this run: ``.ci/run`` on a clean clone of commit 1ae21c5 with an empty HOME gave 12 passed, 0 failed in
989 s. On commit 3564b93, with the mutant proofs in a fourth lane of their own, it took 1,176 s.
