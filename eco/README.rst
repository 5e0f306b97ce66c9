Metal-only ECOs
===============

Each file under ``mxu/`` or ``mxu_tile/`` changes the routed layout of its
level in the metal layers alone, with the level's spare cells. One line is
one action, and ``#`` starts a comment:

================================  ==============================================
Line                              Action
================================  ==============================================
``net NAME``                      names a new net
``use SPARE PIN=NET ...``         connects pins of an unused spare cell; an
                                  input that is not named stays on the
                                  cluster's tie-low net
``move CELL PIN FROM TO``         moves an input pin of a placed cell to
                                  another net
================================  ==============================================

``make metal-eco-top ECO=NAME`` applies ``mxu/NAME.eco`` to the routed top,
routes the changed nets and writes the layout, netlist, parasitics and a
report of the slack through every changed net under
``build/metal_eco/mxu/NAME``. The flow refuses a whole file before it changes
anything when a line names a cell that is no unused spare, a pin that is not
on the net given, or a new net without a driver or a load.

Release 1.4
-----------

The released top is release 1.3's routed top with
``mxu/lane_enable_keep.eco``, which keeps the lane enable when a CONFIG's
mask enables no lane present. ``make release-top`` builds it into
``build/mxu/release``.

Release 1.3's layout is rebuilt from this checkout. The top's synthesis
reads the files of ``mxu/base/rtl`` in place of the files of the same name
in ``rtl/``: they are release 1.3's (commit ``cb03d98``), written by
``make base-rtl``. ``mxu/base/layout.sha256``, written by
``make base-digests`` from a build of that commit, holds the digests of both
levels' routed DEF, netlist and GDS, and ``make release-top`` stops before
the ECO unless the build gives every one of them.
