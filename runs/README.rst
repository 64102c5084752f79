=====================
Potteryl-VTD Runs
=====================

Every run that decided something has a record in this folder. The table
below gives each run's figures at the slow corner in the functional mode.
Hold is the worst hold slack at the fast or slow corner, whichever is worse.
Area is the standard-cell and SRAM area over the core.

.. table:: Runs

   ========== ======== ============ ======== ========= ========= ========= ========= ================= =================================
   Date       Commit   Stage        WNS (ns) TNS (ns)  Hold (ns) Overflow  DRC       Area (mm2)        Record
   ========== ======== ============ ======== ========= ========= ========= ========= ================= =================================
   2026-12-23 7137eb1  synthesis    -1.08    n/a       n/a       n/a       n/a       2.107 (98,072     2026-12-23-size.rst
                                    (ideal)                                          cells)
   2026-12-23 3a828a4  placement    -1.03    -57.08    -0.44     0.0987    n/a       n/a               2026-12-23-placed-timing.rst
                                                                 (GPL)
   2026-12-23 f3fcd9a  placement    +0.348   0.00      -0.508    n/a       n/a       1.944 (63.3%)     2026-12-23-placed-timing.rst
   2026-12-24 8776c52  detailed     +0.330   0.00      +0.048    0         0         66.9% of the      2026-12-24-routed.rst
                       route                                                         core
   2026-12-24 91d15b4  detailed     -0.644   -28.21    +0.050    0         0         66.9% of the      2026-12-24-clock-gating.rst
                       route,                                                        core
                       lanes gated
   2026-12-24 91d15b4  detailed     -0.004   -0.004    +0.078    0         0         66.9% of the      2026-12-24-clock-gating.rst
                       route, lane                                                   core
                       reads free
   2026-12-24 91d15b4  detailed     +0.298   0.00      +0.080    1 edge    0         67.1% of the      2026-12-24-clock-gating.rst
                       route,                                                        core
                       engine gated
   2026-12-24 faf4661  ECO,         +0.199   0.00      +0.077    n/a       0         n/a               2026-12-24-eco.rst
                       covariance
                       floor
   2026-12-24 f7a4d4e  detailed     +0.439   0.00      +0.079    0         0         66.9% of the      2026-12-24-clock-tree.rst
                       route, tree                                                   core
                       balanced
   2026-12-24 bda5257  detailed     +0.271   0.00      +0.079    0         0         67.6% of the      2026-12-24-lane-placement.rst
                       route, free                                                   core
                       placement
   2026-12-24 bda5257  detailed     -0.097   -0.13     +0.074    7 edges   0         n/a               2026-12-24-lane-placement.rst
                       route, lane
                       regions
   2026-12-24 bda5257  detailed     +0.128   0.00      +0.026    2 edges   0         n/a               2026-12-24-lane-placement.rst
                       route, lanes
                       side by side
   2026-12-24 54657e3  sign-off,    +0.271   0.00      +0.079    0         0         67.6% of the      2026-12-24-signoff-final.rst
                       clean clone                                                   core
   2026-12-24 fc53910  detailed     +0.435   0.00      +0.077    0         0         67.2% of the      2026-12-24-schedule-1-1.rst
                       route,                                                        core
                       release 1.1
                       RTL, flow's
                       timing
   2026-12-24 278999e  detailed     +0.452   0.00      +0.074    0         0         69.0% of the      2026-12-24-schedule-1-1.rst
                       route, 0.5                                                    core
                       ns slew
                       target
   2026-12-24 278999e  ECO,         +0.451   0.00      +0.074    0         0         n/a               2026-12-24-schedule-1-1.rst
                       covariance
                       floor
   2026-12-24 12c6a26  sign-off,    +0.452   0.00      +0.074    0         0         69.0% of the      2026-12-24-signoff-1-1.rst
                       clean clone                                                   core
   2026-12-24 ea51336  detailed     +0.378   0.00      +0.052    0         0         69.2% of the      2026-12-24-filter-band.rst
                       route, lanes                                                  core
                       side by
                       side, 0.60
   2026-12-24 ea51336  global       -0.558   -2.54     -0.130    3,031     n/a       71.2% of the      2026-12-24-filter-band.rst
                       route,                                    edges               core
                       shared
                       region
   2026-12-24 ea51336  detailed     +0.388   0.00      +0.084    1 edge    0         69.6% of the      2026-12-24-filter-band.rst
                       route, gap                                                    core
                       between
                       pairs,
                       flow's
                       timing
   2026-12-24 ea51336  detailed     +0.386   0.00      +0.062    0         0         69.2% of the      2026-12-24-filter-band.rst
                       route,                                                        core
                       release 1.2
                       floorplan
   2026-12-24 53ee287  ECO,         +0.386   0.00      +0.062    0         0         n/a               2026-12-24-filter-band.rst
                       covariance
                       floor, 1.2
   2026-12-24 ddd12fa  sign-off,    +0.386   0.00      +0.062    0         0         69.2% of the      2026-12-24-signoff-1-2.rst
                       clean clone,                                                  core
                       release 1.2
   2026-12-25 0418fa3  detailed     +0.272   0.00      +0.078    0         0         69.9% of the      2026-12-25-spares-and-eco2.rst
                       route,                                                        core
                       spares,
                       first rule
   2026-12-25 61c7257  detailed     +0.378   0.00      +0.039    0         0         70.0% of the      2026-12-25-spares-and-eco2.rst
                       route,                                                        core
                       corrected
                       spare rule
   2026-12-25 61c7257  ECO,         +0.099   0.00      +0.039    0         0         n/a               2026-12-25-spares-and-eco2.rst
                       covariance
                       floor, 1.3
   2026-12-25 61c7257  eco2 on      -0.211   -1.19     +0.039    0         0         n/a               2026-12-25-spares-and-eco2.rst
                       spares,
                       metal only
   2026-12-25 3382733  eco2, 10     +0.071   0.00      +0.039    0         0         n/a               2026-12-25-spares-and-eco2.rst
                       new cells
   2026-12-25 20024bf  sign-off,    +0.378   0.00      +0.039    0         0         70.0% of the      2026-12-25-signoff-1-3.rst
                       clean clone,                                                  core
                       release 1.3
   2026-12-25 5ce5a31  ECO, reset   +0.378   0.00      +0.039    0         0         n/a               2026-12-25-fill-and-current-density.rst
                       copy nearest
                       per register
   2026-12-25 8f17ae3  eco2, _2     +0.085   0.00      +0.039    0         0         n/a               2026-12-25-fill-and-current-density.rst
                       term gates
   2026-12-25 8f17ae3  eco2,        -0.182   n/a       +0.031    0         n/a       n/a               2026-12-25-fill-and-current-density.rst
                       extracted
                       with fill at
                       0.42 um
   2026-12-25 8f17ae3  eco2,        +0.014   n/a       +0.036    0         n/a       n/a               2026-12-25-fill-and-current-density.rst
                       extracted
                       with fill
                       keep-out
   2026-12-25 31eab70  sign-off,    +0.378   0.00      +0.039    0         0         70.0% of the      2026-12-25-signoff-1-4.rst
                       clean clone,                                                  core
                       release 1.4
   2026-12-26 n/a      sign-off,    +0.367   0.00      +0.037    n/r       0         71.0% of the      2026-12-26-clock-current-density.rst
                       trial 1                                                       core
   2026-12-26 6348908  sign-off,    +0.404   0.00      +0.041    0         0         71.4% of the      2026-12-26-clock-current-density.rst
                       trial 3                                                       core
   2026-12-26 60bfb98  sign-off,    +0.404   0.00      +0.041    0         0         71.4% of the      2026-12-26-clock-current-density.rst
                       clean clone,                                                  core
                       release 1.5
   2026-12-26 9f6e407  detailed     +0.390   0.00      +0.061    3 edges   0         70.9% of the      2026-12-26-rtl-repairs.rst
                       route, RTL                                                    core
                       repairs
                       before the
                       review
   2026-12-26 de3f017  sign-off,    +0.275   0.00      +0.050    0         0         71.1% of the      2026-12-26-rtl-repairs.rst
                       release 1.6                                                   core
                       base
   2026-12-26 de3f017  sign-off,    +0.243   0.00      +0.051    0         0         71.2% of the      2026-12-26-rtl-repairs.rst
                       release 1.6                                                   core
                       ECO
   2026-12-26 25bb6cc  sign-off,    +0.045   0.00      +0.050    0         0         71.2% of the      2026-12-26-rtl-repairs.rst
                       release 1.6                                                   core
                       eco2
   2026-12-26 61e5c3f  sign-off,    +0.236   0.00      +0.050    0         0         71.2% of the      2026-12-26-eco2-timing.rst
                       release 1.7                                                   core
                       eco2
   2026-12-27 87a8e99  sign-off,    +0.275   0.00      +0.050    0         0         71.1% of the      2026-12-27-fill-rules.rst
                       release 1.8                                                   core
                       base, extra
                       DRC rules
   ========== ======== ============ ======== ========= ========= ========= ========= ================= =================================

Hold after placement is read before the clock tree and before the hold
repair, which places the SRAM input delay cells. CI routes every landing
through detailed routing. The routed rows' slack is the sign-off command's (slow and fast
corners, its own extraction); its DRC column is the router's.
