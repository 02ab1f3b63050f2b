Trial synthesis
===============

We synthesized both levels at full size to count cells by unit, set
``COMPLEX_MULTIPLIERS`` and correct the planned sizes (design review DR9).
The partition was counted with Yosys alone (``read_slang``, the flow's
Kogge-Stone adder map, ``abc -D 888`` with the flow's speed script, RVT SS
libraries), and then with the flow's synthesis (``make partition-synth``).
The top was synthesized by the flow with the partitions as black boxes
(``make top-synth``).

Partition
---------

======================================= ================ ================
Unit                                    CM = 4           CM = 2
======================================= ================ ================
complex_multiplier, each                3,071 to 3,114   3,071 to 3,114
partition_accumulator                   2,699            2,118
partition_write_buffer                  287              287
partition_booth_encoder, each           22               22
beam_partition, own logic               1,205            1,216
total with the four macros (Yosys)      16,704           9,906
flow synthesis, with the four macros    17,732
======================================= ================ ================

Four multipliers give the count nearest the planned 24,000, and four is also
what the symbol rate needs, so ``COMPLEX_MULTIPLIERS`` stays at 4. The count
is 26% under the plan. The four multipliers are about 12,400 cells of it,
with the symbols Booth-recoded ahead of them. The specification's planned size
is corrected to 18,000 cells a partition.

Top level
---------

======================= ======== =========
Unit                    Planned  Flow synthesis
======================= ======== =========
update engine           10,000   18,200
depolarization tracker  2,500    8,180
register port           1,500    3,030
spine                   3,000    4,500
total of the top's own  17,000   33,982
======================= ======== =========

The engine holds three 21 x 22 real multipliers (about 8,500 cells together)
and a 32-element pivot row of 21-bit fields, set by the accuracy analysis. The
tracker holds 1,472 state flip-flops and the multiplexers of its readback and
copy paths. No unit was narrowed to reach a figure. The top's planned size in
the specification is corrected to 34,000 cells, which is the locked figure,
and the sign-off size check allows 1.5 times that.

What was not checked
--------------------

The counts are before placement, so repair buffers, the clock tree and hold
buffers are not in them. ``COMPLEX_MULTIPLIERS`` = 2 misses 888.8 ps by about
41 ps before placement and was not taken further.
