.. ----------------------------------------------------------------------
.. full15.rst    Run full-15, release 1.4
.. ----------------------------------------------------------------------

=========================
Run full-15: release 1.4
=========================

Changes since release 1.3
=========================

Release 1.4 is a new layout of two RTL changes, with the outline, pins,
floorplan, constraints and flow of release 1.3:

- The detector took the tone as present only at a magnitude of about 39 LSB
  of tone, so a clean tone of 25 to 36 LSB kept the loop paused for good.
  An error now carries the tone when its phase moved by a quarter turn or
  less from the error before it and the magnitude is above a floor of about
  10 LSB, and the loop runs after 48 such errors in a row (specification
  4.4 and 4.7).
- The loop filter's first stage shifted the error and the applied residual
  by the late gains and added them before its register, which missed setup
  by 1.6 ps in run full-14. The two shifted terms are now registered apart
  and added in the second stage, with the integral and the compensation,
  which had 125 ps to spare there (specification 4.5).

Model and bench figures for the first change (``make model-loop``, 116
passed and 23 expected failures of earlier forms, 412 s; bench
``weak_tone``):

=====================================================  ==========  =========
Case                                                    Release     Release
                                                        1.3 rule    1.4
=====================================================  ==========  =========
32 LSB, 2 LSB noise: derotated Y symbol, model rms      90.6 deg    0.44 deg
32 LSB: slips in the model (20,000 words)               158         0
25 LSB: derotated Y symbol, model rms                   90.6 deg    0.49 deg
100 LSB with 40 LSB noise: paused cycles, 1e6 cycles     1.13%       0.005%
Bench ``weak_tone`` spread, 32 and 25 LSB               577, 576    3.06,
                                                        deg         3.17 deg
Noise alone, 80 LSB rms: errors that carry the tone     0.57        0.48
=====================================================  ==========  =========

With noise alone a run of 48 occurs in at most 3.6e-15 of the cycles. The
relock tests (zeros and 20 to 40 LSB of noise in place of the tone for
5,000 to 60,000 cycles) pass in the model and the bench.

The build
=========

``make eco`` in a clone of commit 5a96117 with an empty environment and
HOME, from an empty build folder, on 8 threads, built and repaired the
layout in 1 hour 41 minutes. ``make signoff`` then ran in the same folder at
commit 6a3281f, whose changes after 5a96117 are the bench, the model,
documents and the pending list; every flow stage and the repair reported
their inputs unchanged, so the database is that of commit 5a96117.

Synthesis gave 13,675.7 um2 of cells and SRAMs, 54.5% of the core on the
outline frozen for 53.0%, and the floorplan check lists the starting
utilization as open. Global routing had no overflow, and detailed routing
took 28 minutes and ended with no violation. Setup at SS in ``func`` moved
as follows:

==========================================  ==========
Stage                                       Setup (ps)
==========================================  ==========
Tree stage, after repair, estimated         +0.1
Routed repair, before, estimated            -13.2
Routed repair, after, estimated             +25.2
Threshold swap step, extracted              +18.4
Threshold swap step, after its hold swaps   +16.1
Sign-off                                    +16.1
==========================================  ==========

The routed repair's reroute took 27 minutes and ended with no violation.
The swap step slowed 47 cells for hold (11 in ``func`` at FF, 16, 1 and 19
in ``shift`` at FF, SS and TT) and none for setup. Sign-off's worst
slacks, register and port paths together:

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +16.1       +17.6
func   TT      +93.6       +11.2
func   FF      +129.9      +6.7
shift  SS      +3,172.5    +7.7
shift  TT      +3,559.6    +6.9
shift  FF      +3,767.7    +6.0
=====  ======  ==========  =========

Every path closes hold by 6.0 ps or more, so the 5 ps margin of
specification 7.9 is met (release 1.3: +1.6 ps on one scan hop).

Sign-off
========

Sign-off passed 27 checks and failed ``rtl`` (``runs/excerpts/signoff_full15.txt``)::

    FAIL  rtl          5 of 6 items passed, 1112 s
            fail registers: 384 of 7390 registers' next states differ from the RTL: u_derotator.g_polarization[0].carry_imag[0][10], ...
            note: 57 registers of the RTL have no partner: u_derotator.g_polarization[0].partial_real[0][3], ...

The registers named lie in the derotator, whose RTL and register names are
those of release 1.3, on which the same check of the same ``signoff``
version passes (run again on full-14's database: PASS). The 48
partial-product bits without partner are low bits that synthesis removes in
both releases, because the carry rows below them are constant zero. The
same check fails alike on full-15's placed database and passes on its
floorplan database (``make rtl-floorplan``), and ``equiv`` proves the final
netlist equal to the synthesised one. A larger time-out (patience 12 in a
scratch copy of the configuration) gave the same result. The cause inside
the check was not found, and the check run again on the final database
(``signoff run signoff/tru.toml --only lock,rtl``, signoff 1.6d, at commit
ed49c93, ``runs/excerpts/rtl_full15_rerun.txt``) gave the same 384
registers and 57 without partner.
``signoff/pending`` lists the item as a tool row.
A second ``make signoff`` in the same folder at commit 2834bae, with that
row, ended in SIGNOFF OPEN (27 passed, ``rtl`` open) with the same record,
own checks passing and the views agreeing.

Not done: ``signoff run --release``, since the run did not sign off.
