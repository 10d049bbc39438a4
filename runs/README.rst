====
Runs
====

Every run of the flow that decided something, newest last. Timing is at the
slow corner with 5% derate and 35 ps setup uncertainty, ideal clocks before
the tree. Hold is at the fast corner before any hold repair. Area is the
standard cells and taps, without the macros' 4,043 um2.

========== ========= ====== ======== ========= ========= ========== ====== ======== ==========
run        commit    stage  WNS (ps) TNS (ns)  hold (ps) overflow   DRC    area um2 record
========== ========= ====== ======== ========= ========= ========== ====== ======== ==========
trial-1    49c1aed   place  +17.9    0.00      -5,025    none       n/a    13,776   trial-1.rst
trial-2a   2665dfb   place  -97.9    -1.71     -5,015    none       n/a    13,197   trial-2.rst
trial-2b   2665dfb   place  -138.8   -2.20     -4,805    none       n/a    13,195   trial-2.rst
trial-3    742971a   place  -65.7    -0.15     n/r       none       n/a    14,851   trial-3.rst
trial-4    b36896d   place  +23.1    0.00      n/r       none       n/a    14,867   trial-3.rst
trial-5    49ca0ed   place  +10.6    0.00      n/r       none       n/a    14,846   trial-5.rst
full-1     2b3af25   route  -2.4     -0.002    -0.6      none       180    15,117   full-1.rst
full-1-eco ff23f31   eco    -2.7     -0.003    -1.0      none       180    15,120   full-1-eco.rst
cts-3      16c4c73   cts    +10.7    0.00      n/r       n/a        n/a    n/r      cts-trials.rst
full-2     16c4c73   grt    +10.0    0.00      +10.0     none       n/a    n/r      full-2.rst
full-3     3a6813c   grt    +10.1    0.00      +10.0     none       n/a    n/r      full-2.rst
full-4     e8f77b5   route  -6.7     -0.019    -18.5     none       0      15,297   full-4.rst
full-4-eco 061c813   eco    +1.5     0.00      +3.8      none       0      15,351   full-4.rst
full-5     23da705   route  -6.7     -0.019    -18.5     none       0      15,297   full-5.rst
eco1       23da705   eco    -3.7     n/r       -0.6      none       1 m    n/r      full-5.rst
full-5-eco f61dc9c   eco    n/a      n/a       n/a       none       2 m    n/a      full-5.rst
full-6     eb5aa3b   route  -6.7     -0.019    -18.5     none       0      15,297   full-6.rst
full-6-eco eb5aa3b   eco    +7.4     0.00      +2.7      none       0      15,352   full-6.rst
full-7-eco 6b54fec   eco    +7.4     0.00      +2.7      none       0      15,352   full-7.rst
eco-wide   1c20db0   eco    -2.6     -0.003    -1.4      none       0      15,352   full-7.rst
ci-chains  10e9ff1   cts    n/r      n/r       n/r       n/a        n/a    n/r      ci-chains.rst
========== ========= ====== ======== ========= ========= ========== ====== ======== ==========

Up to trial 5, hold is the fast corner's total (TNS) before the tree, in ps,
where it was read (n/r where it was not), and overflow is the global
placer's. From full pass 1, every figure is sign-off's on the routed
database with extracted parasitics and propagated clocks: setup at the slow
corner, hold as the worst slack at the fast corner, overflow the global
router's, DRC the deck's markers, and area sign-off's cell area. The cts,
full-2 and full-3 rows give the flow's own slack after its repair at that stage,
with placement or global-route estimates.

The full-5 row repeats full-4's figures, since its routed DEF is line for
line full pass 4's; sign-off did not run on it. The eco1 row is the ECO's
incremental routing tried on full pass 4's database, timed with the flow's
extraction in OpenSTA (the same script matches sign-off on release 1.0),
and the full-5-eco row is full pass 5's ECO, whose routing did not finish
clean. An "m" under DRC counts the router's own markers, since no deck ran.
Full pass 6 routed the same DEF again, so its full-6 row repeats full-4's
too, and its full-6-eco row is release 1.1 (release-1.1.rst).
Full pass 7 is ``make signoff`` of the release commit, whose flow and ECO
DEFs are byte for byte full pass 6's, so its row repeats full-6-eco. The
eco-wide row is the ECO with every wide clock net routed again, on full
pass 7's routed database. The ci-chains row is CI's placement and a tree
built on it, which served only to try the chain check, so no timing was
read.
