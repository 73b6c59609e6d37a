==================================
Run 02: source path minimum lead
==================================

The source path stamps no burst earlier than the newest sample index it has seen plus ``SRC_MIN_LEAD``. The
plan's pipeline count gave 12. The ``late`` bench run was repeated with isolated bursts stamped at that floor,
at sample periods from 9.70 to 10.20 ns in 16 steps against the 9.09 ns vector clock, and with the constant
changed in copies of the RTL outside the repository.

==================== =================================================
SRC_MIN_LEAD         Late words at the DAC side (FLAGS.DAC_LATE)
==================== =================================================
8 to 11              at 10.0 and 9.7 ns
12                   at 9.88 and 10.11 ns
13, 14               none
==================== =================================================

The worst arrival falls between 12 and 13 samples, depending on the phase between the clocks. The constant is
14, which leaves one sample of margin, and software sets ``LEAD`` to at least 20 at 100 MHz (DR-19). The
standing bench runs use 10 ns only.
