Release 1.0 runs
================

The release asks for one ``make signoff`` from a clean checkout, then
``signoff run --release`` at each level.

Partition, r1p
--------------

``signoff run signoff/precoder_partition.toml -D work=... -j 3 --release
--out build/signoff/precoder_partition_release`` in the clean clone of
``d08a084`` that ran m3, right after m3's partition sign-off (02:06 to
03:12, beside m3's top flow):

``SIGNOFF PASS precoder_partition: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``

With the release bars, record compared the run with the committed row and
passed. Figures: setup +27.5 ps (SS), hold +2.7 ps (FF), power 48.78 mW, IR
drop 0.435%, clock latency 270.7 ps, 0 router markers, 0 DRC beyond stock,
mutants 86.7% (control 90.0%), lines 99.5%, branches 98.9%. The partition's
sources and flow are the same at every later commit of this session, which
changed only the top's flow, the ECO's targets and documents.
