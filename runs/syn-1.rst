syn-1: first synthesis and the choice of NUM_CMUL
=================================================

The partition was synthesized at the slow corner with both values of
``NUM_CMUL``, from the RTL of commit 05ad43f, before scan.

============ ========= ========= ===================
``NUM_CMUL`` Cells     Registers Slack (estimate)
============ ========= ========= ===================
2            21,270    2,654     +0.05 ns
4            34,193              +0.10 ns
============ ========= ========= ===================

The plan's estimate is 18,000 cells, so ``NUM_CMUL`` stays at 2, which
comes nearer. One multiply-accumulate unit alone is about 4,200 cells, and
most of the rest of the gap to the estimate is the 2,654 registers that hold
each tone's coefficient words and samples until its update. The project's
synthesis script, run later on the same RTL, gave 21,461 cells and 2,666
registers for the partition and 6,911 cells for the top with the partitions
as black boxes.

The worst path is the multiply-accumulate unit, from the sample operand
register through the multiplier into the accumulator, with no multiplexer on
the multiplier inputs. Its 0.05 ns of estimated slack is the first thing to
watch at placement.
