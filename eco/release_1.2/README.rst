Functional ECO of release 1.2
=============================

These files are not built: no Makefile rule, CI step or sign-off run reads
them. They took the sweeper's debt of visits into the routed slice of release
1.1 by a functional ECO, and the layouts since release 2.0 are laid out from
the current RTL, which needs none of them.

They run in the tree of commit e14eae3 (release 1.2), with that commit's
Makefile (make feco), at the paths it names:

================= ===================== ===========================================
here              path at e14eae3       role
================= ===================== ===========================================
functional.tcl    eco/functional.tcl    the ECO on the routed slice of release 1.1
patch.py          eco/patch.py          cuts the changed registers' cones from the
                                        revised slice's synthesis
feco_image.tcl    eco/feco_image.tcl    picture of the cells that the ECO placed
base/             rtl/base/             release 1.1's frt_slice.sv and
                                        frt_sweeper.sv, which build the ECO's base
================= ===================== ===========================================

Each file here equals its copy at commit e14eae3 byte for byte.
