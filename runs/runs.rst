==============
Table of runs
==============

One row for each run that reached a stage worth recording. WNS and TNS are
setup at SS, hold is the worst hold slack at FF, overflow is global-route
overflow, DRC is the detailed router's count, and area is the cell area.
Where a run stopped before a column's stage the cell is empty. The record of
each run is named in the last column, and ``signoff.csv`` holds the figures
of the last whole sign-off run.

===========================  ========  ==============  ========  ========  =========  ========  ===  ==========  ===================
Run                          Level     Stage           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
===========================  ========  ==============  ========  ========  =========  ========  ===  ==========  ===================
first synthesis              mxu_tile  synthesis                                                     2,086       trial-synthesis.rst
first synthesis              mxu       synthesis                                                     2,965       trial-synthesis.rst
tile placement, 1000 ps      mxu_tile  placement       +40.4     0                                   2,312       tile-route.rst
top placement                mxu       placement       -22.3     -44.4                                           top-clock-route.rst
top trial route              mxu       global route    -77.8     -498                 774 (1)                    top-rtl-fix.rst
top placement, path fixes    mxu       placement       +60.4     0                                               top-rtl-fix.rst
top trial route, path fixes  mxu       global route    +29.0     0                    98 (1)                     top-rtl-fix.rst
tile route                   mxu_tile  final           +93.9     0         +13.4      0         0    2,845       tile-route.rst
tile sign-off                mxu_tile  sign-off        +109.2    0         +13.4      0         0    2,845       tile-route.rst
top route, previous RTL      mxu       final           +39.3     0         +8.2       0         0                top-clock-route.rst
top route, current RTL       mxu       final           +21.7     0         +5.0       367 (1)   10   6,225       top-reroute.rst
top sign-off                 mxu       sign-off        +21.7     0         +5.0                 10   6,225       top-reroute.rst
tile sign-off, current RTL   mxu_tile  sign-off        +109.2    0         +13.4      0         0    2,845       tile-route.rst
top placement, west strip    mxu       placement       +0.4      0                    15 (1)                     top-floorplan.rst
top route, west strip        mxu       final           +13.8     0         +5.6       38 (1)    0    6,664       top-floorplan.rst
top repair, sign-off RC      mxu       final           +12.2     0         +5.6                 0    6,666       top-floorplan.rst
top sign-off, west strip     mxu       sign-off        +23.4     0         +5.8                 0    6,666       top-floorplan.rst
top placement, config west   mxu       placement       +58.5     0                    10 (1)                     top-floorplan.rst
top route, config west       mxu       final           +21.2     0         -2.7       32 (1)    0                top-floorplan.rst
top repair, hold             mxu       final           +12.4     0         +11.1                0    6,655       top-floorplan.rst
top sign-off, config west    mxu       sign-off        +20.8     0         +10.7                0    6,655       top-floorplan.rst
fresh clone, tile            mxu_tile  sign-off        +109.2    0         +13.4      0         0    2,845       release-build.rst
fresh clone, top             mxu       sign-off        +20.8     0         +10.7                0    6,655       release-build.rst
top route, scan by clock     mxu       global route                                                              top-hold-buffers.rst
top route, control detour    mxu       final           +22.4     0         +7.4                 0                top-hold-buffers.rst
top route, release layout    mxu       final           +22.0     0         +7.4                 0    5,816       top-hold-buffers.rst
tile sign-off, release       mxu_tile  sign-off        +109.2    0         +13.4      0         0    2,845       release-build.rst
top sign-off, release        mxu       sign-off        +22.2     0         +7.0                 0    5,818       top-hold-buffers.rst
tile --release               mxu_tile  sign-off        +109.2    0         +13.4      0         0    2,845       release-build.rst
top --release                mxu       sign-off        +22.2     0         +7.0                 0    5,818       release-build.rst
fresh clone 516d5c6, top     mxu       sign-off        +20.4     0         +7.5                 0                release-build.rst
fresh clone c972e4c, top     mxu       sign-off        +22.2     0         +7.0                 0    5,818       release-build.rst
top on anchored tile views   mxu       sign-off        +27.4     0         +5.1                 0    6,002       handoff-views.rst
fresh clone b1b4ba5, tile    mxu_tile  sign-off        +109.2    0         +13.4      0         0    2,845       release-build.rst
fresh clone b1b4ba5, top     mxu       sign-off        +22.2     0         +7.0                 0    5,818       release-build.rst
tile --release, b1b4ba5      mxu_tile  sign-off        +109.2    0         +13.4      0         0    2,845       release-build.rst
top --release, b1b4ba5       mxu       sign-off        +22.2     0         +7.0                 0    5,818       release-build.rst
tile route, stage balance    mxu_tile  final           +106.3    0         +12.4      54 (1)    0    2,680       tile-power-area.rst
tile sign-off, ac30460       mxu_tile  sign-off        +109.1    0         +13.1      0         0    2,680       tile-power-area.rst
top route on the new tile    mxu       final           +31.1     0         +6.0                 0    5,953       tile-power-area.rst
top sign-off, new tile       mxu       sign-off        +32.5     0         +6.0                 0    5,953       tile-power-area.rst
fresh clone 186da60, tile    mxu_tile  sign-off        +109.1    0         +13.1      0         0    2,680       release-build.rst
fresh clone 186da60, top     mxu       sign-off        +32.5     0         +6.0                 0    5,953       release-build.rst
tile --release, 186da60      mxu_tile  sign-off        +109.1    0         +13.1      0         0    2,680       release-build.rst
top --release, 186da60       mxu       sign-off        +32.5     0         +6.0                 0    5,953       release-build.rst
clone 186da60, top           mxu       final           +31.1     0         +6.0                 0    5,953       release-build.rst
tile sign-off, b0ff49b       mxu_tile  sign-off        +109.1    0         +13.1      0         0    2,680       release-build.rst
top sign-off, b0ff49b        mxu       sign-off        +32.5     0         +6.0                 0    5,953       release-build.rst
fresh clone 6d6ac83, tile    mxu_tile  sign-off        +109.1    0         +13.1      0         0    2,680       release-build.rst
fresh clone 6d6ac83, top     mxu       sign-off        +32.5     0         +6.0                 0    5,953       release-build.rst
stale hand-off, 6d6ac83      mxu       final           +31.1     0         +6.0                 0    5,953       release-build.rst
tile --release, 6d6ac83      mxu_tile  sign-off        +109.1    0         +13.1      0         0    2,680       release-build.rst
top --release, 6d6ac83       mxu       sign-off        +32.5     0         +6.0                 0    5,953       release-build.rst
top attempts A to P2         mxu       global route                                                              top-power-hold.rst
top route, release 1.2 flow  mxu       final           +39.2     0         +8.4                 0    5,965       top-power-hold.rst
top route, raw tile models   mxu       final           +16.5     0         +9.2                 0    5,705       top-power-hold.rst
tile sign-off, 10212f1       mxu_tile  sign-off        +109.1    0         +13.1      0         0    2,680       top-power-hold.rst
top sign-off, 10212f1        mxu       sign-off        +45.2     0         +7.6                 0    5,965       top-power-hold.rst
fresh clone 524c6d6, tile    mxu_tile  sign-off        +109.1    0         +13.1      0         0    2,680       release-build.rst
fresh clone 524c6d6, top     mxu       sign-off        +45.2     0         +7.6                 0    5,965       release-build.rst
tile --release, 524c6d6      mxu_tile  sign-off        +109.1    0         +13.1      0         0    2,680       release-build.rst
top --release, 524c6d6       mxu       sign-off        +45.2     0         +7.6                 0    5,965       release-build.rst
clone 6d6ac83, top           mxu       final           +31.1     0         +6.0                 0    5,953       release-build.rst
rebuild, content stamps      mxu       final           +39.2     0         +8.4                 0    5,965       make-order.rst
metal ECO trial, top         mxu       final           +32.5     0         +11.4                0    6,022       metal-eco-trial.rst
tile route, spares clocked   mxu_tile  final           +96.5     0         +12.0      0         0    2,731       spare-cells.rst
tile route, spares tied      mxu_tile  final           +98.9     0         +11.5      0         0    2,729       spare-cells.rst
tile sign-off, 31802e2       mxu_tile  sign-off        +108.4    0         +11.2      0         0    2,730       spare-cells.rst
top route, tree buffering    mxu       detailed route                                           44               spare-cells.rst
top route, spares            mxu       final           +32.5     0         +11.4                0    6,022       spare-cells.rst
top sign-off, 31802e2        mxu       sign-off        +33.0     0         +11.4                0    6,027       spare-cells.rst
fresh clone 8c7655b, tile    mxu_tile  sign-off        +108.4    0         +11.2      0         0    2,730       release-build.rst
fresh clone 8c7655b, top     mxu       sign-off        +33.0     0         +11.4                0    6,027       release-build.rst
tile --release, 8c7655b      mxu_tile  sign-off        +108.4    0         +11.2      0         0    2,730       release-build.rst
top --release, 8c7655b       mxu       sign-off        +33.0     0         +11.4                0    6,027       release-build.rst
fresh clone cb03d98, tile    mxu_tile  sign-off        +108.4    0         +11.2      0         0    2,730       release-build.rst
fresh clone cb03d98, top     mxu       sign-off        +33.0     0         +11.4                0    6,027       release-build.rst
tile --release, cb03d98      mxu_tile  sign-off        +108.4    0         +11.2      0         0    2,730       release-build.rst
top --release, cb03d98       mxu       sign-off        +33.0     0         +11.4                0    6,027       release-build.rst
clone 524c6d6, top           mxu       final           +39.2     0         +8.4                 0    5,964       release-build.rst
lane enable ECO, try 1       mxu       final           -28.2     -222.7    +11.4                0    6,022       release-1.4-eco.rst
lane enable ECO, try 2       mxu       final           -29.9     -226.8    +11.4                0    6,022       release-1.4-eco.rst
lane enable ECO, try 3       mxu       final           +32.5     0         +11.4                0    6,022       release-1.4-eco.rst
lane enable ECO, release     mxu       final           +32.5     0         +11.4                0    6,022       release-1.4-eco.rst
top sign-off, 9c9ce99        mxu       sign-off        +33.0     0         +11.4                0    6,027       release-1.4-eco.rst
tile sign-off, 9c9ce99       mxu_tile  sign-off        +108.4    0         +11.2      0         0    2,730       release-1.4-eco.rst
fresh clone 56065bc, tile    mxu_tile  sign-off        +108.4    0         +11.2      0         0    2,730       release-build.rst
fresh clone 56065bc, top     mxu       sign-off        +33.0     0         +11.4                0    6,027       release-build.rst
tile --release, 56065bc      mxu_tile  sign-off        +108.4    0         +11.2      0         0    2,730       release-build.rst
top --release, 56065bc       mxu       sign-off        +33.0     0         +11.4                0    6,027       release-build.rst
clone cb03d98, top           mxu       final           +32.5     0         +11.4                0    6,022       release-build.rst
===========================  ========  ==============  ========  ========  =========  ========  ===  ==========  ===================

(1) Gcell edges over the capacity that the router keeps after its layer
adjustments, each with free tracks left. A detailed route needs none over the
full capacity.
