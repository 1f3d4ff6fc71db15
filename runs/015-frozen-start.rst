==========================================
015 Frozen start of ECO 1
==========================================

1. Run
======

ECO 1 starts from the top's final database of release 1.1. rtl/ and tb/
were locked as they stood at 6ed56bb, and the build folder was emptied.
``make LEVEL=dfr_top gds THREADS=8`` then rebuilt the partition and the top
from the frozen sources on 2026-12-21 (07:20 to 07:26 UTC for the final
database, which the router's cache of identical runs shortened). The
partition's GDS came from ``make LEVEL=dfr_link gds`` afterwards.

2. Result
=========

The final DEF is byte for byte the one of the release 1.1 run (run record
013), so the ECO starts from the signed-off layout and no cause of a
difference had to be found.

=========================  ================================================
File                       SHA-256
=========================  ================================================
build/dfr_top/final.def    72fdad539971bb04a94c8e92f4ae241dd6b6cdd489090722
                           df98c47c0f6671e7 (release 1.1: 72fdad539971)
=========================  ================================================

``make LEVEL=dfr_top check-frozen-start`` compares the file with that
digest, and ``check-frozen-start-bad`` moves one fill cell of a copy by one
site, which must fail. Both ran as they must on this build, and
``make signoff`` runs both before the ECO.

The partition's files were compared with those of the release 1.1 build in
the same way, and each is the same, as the following table shows by the
first twelve digits of each digest.

=============================  ============  ==============
File                           This build    Release 1.1
=============================  ============  ==============
dfr_link/final.def             309d2001d7b6  309d2001d7b6
dfr_link/final.v               8bf71896b0fa  8bf71896b0fa
dfr_link/dfr_link.lef          868becf67295  868becf67295
dfr_link/dfr_link_slow.lib     313501d01e29  313501d01e29
dfr_link/dfr_link_typ.lib      8451fc8c3efd  8451fc8c3efd
dfr_link/dfr_link_fast.lib     71df2e801ac9  71df2e801ac9
=============================  ============  ==============

The GDS files of both levels differ from release 1.1's in 1,476 and 1,554
bytes, from byte 18 on, where the stream writes the date of each cell. Their
geometry was not compared.
