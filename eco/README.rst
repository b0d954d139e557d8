Metal-only changes of earlier releases
======================================

Two releases were made as changes to the metal and via layers of a routed
database: release 1.1 on release 1.0's, and release 2.3 on release 2.2's.
Their change scripts, patches and sign-off configurations are kept here as
they stood at their release commits, each tree under the paths that it had
in the repository:

============ ============ ============================ =========================================
Folder       Runs at      Starts from                  Holds
============ ============ ============================ =========================================
release_1.1  ``c8cc43f``  release 1.0's routed layout  the ``ID`` and ``scan_out`` patches, the
                                                       change stage ``flow/eco_release.tcl``,
                                                       its make include and sign-off configuration
release_2.3  ``12213ab``  release 2.2's routed layout  the ``UNLOCK`` patches of the RTL, tests
                                                       and constraints, the change stage
                                                       ``flow/eco_unlock.tcl``, the spares taken
                                                       into use, the hash of release 2.2's
                                                       database, its make include and sign-off
                                                       configurations
============ ============ ============================ =========================================

Releases 3.0 to 3.2 are new layouts of the RTL, so main builds neither
starting database, and neither make nor CI reads these files. To run a
change, check out its commit and run ``make signoff`` there, which rebuilds
the starting layout and makes the change on it.
