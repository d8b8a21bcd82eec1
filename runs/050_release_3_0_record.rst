=========================================================
Run 050: sign-off of release 3.0 with the record written
=========================================================

``make signoff NUM_CORES=6 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit c082b60 with an
empty ``build/``, beside the locked copy and with CI running beside it. It built layout 19's flow (run 049) from the
kit set-up to the GDS, judged it, and wrote the record of the new base into ``runs/signoff.csv`` in place of release
2.0's rows. The whole run took 3,576 s (60 minutes). The verdict lines
(``runs/release_3_0/run_050/signoff_excerpt_verdict.txt``)::

   own-checks: 0 of 12 checks failed
   clock-slew: 0 of 6 corner and mode runs failed
   SIGNOFF PASS tdc_evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: sign-off command and own scripts passed

The final DEF gives layout 19's figures: ``clk_core`` insertion at ss 3.193 / 3.397 / 3.553 ns (min, mean, max) with
0.360 ns of skew, 1.754 / 1.862 / 1.937 ns at tt and 1.163 / 1.237 / 1.290 ns at ff; setup +2.220 ns at ss
(+3.765 at tt, +4.300 at ff) in ``func`` and +1.951 ns in ``shift``, hold +0.092 ns; IR drop 0.31%; power
104.00 mW, of which the clock trees take 17.78 mW; 52,095 placed cells in 620,912 um2. Every check of the sign-off
command passed, and every own script with the clock slew. The release bars (``signoff run --release``) did not run
in this session, so release 3.0 is signed off by ``make signoff`` but not yet released.
