.. ----------------------------------------------------------------------------
.. r03_mutation_reading.rst
.. Mutation runs and the Yosys reading of the chainer
.. ----------------------------------------------------------------------------

=======================================
r03 Mutation run fails with no mutant
=======================================

The first mutation run stopped before drawing any mutant, because the
workload did not pass on the RTL as Yosys reads it.

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 23 s
     error run: with no mutant on, run test=workload of edgel_linker_tb does not pass on the
     RTL as Yosys reads it: BENCH FAIL, after: MISMATCH vertex 2: expected 000c07d51 got 100a37d53

Each unit was replaced in turn by its Yosys reading in the bench, and only
the chainer failed. Two writes of one byte lane of the label row used a
variable-offset part-select. Yosys reads them correctly, but writes them back
as a select with a negative offset, which Verilator reads as zero, so labels
were lost and later runs started new chains.

The two writes became one loop over the four lanes with constant indices
(commit ddc4b88). Both readings then pass all ten runs, and the mutation run
passes its bars. Its survivors were answered with new stimulus, and the nine
that remain change nothing at the ports (README, section on open items).

===========  ==================================  ==================================
Run          All modules                         Control logic
===========  ==================================  ==================================
first        error, no mutant drawn              -
second       passed, 10 survivors noted          passed
after tests  26 of 30 caught (86.7%)             15 of 20 caught (75%)
===========  ==================================  ==================================
