REPORT register and the RTL as Yosys reads it
=============================================

The bench passed on the RTL in Verilator, but the mutant check, which runs
the bench on the RTL as Yosys reads it, failed before any mutant was applied:

.. code-block:: text

   with no mutant on, run test=refresh of precoder_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL: 20 errors, after: ERROR cycle 28262: read of
   0x021 gave 0x00000000, expected 0xf883fae3

Reads of REPORT R01 to R11 returned zero, and so did the DEPOL elements that
they feed. Only R00 was ever stored. The register port wrote REPORT with an
indexed part-select, ``report[{address[1:0], 5'd0} +: 32] <= wdata``, inside
the reset branch's ``else``. Rewriting the index as a concatenation did not
help, and an explicit case on ``address[1:0]`` did. The same synthesis
front end builds the netlists, so the gate-level runs of the sign-off are
the check that no other construct is read this way.

========================== =================== ===================
Check                      before              after
========================== =================== ===================
mutants, no-mutant runs    7 of 11 fail        all pass
mutants, verdict           error               pass (472 s, 4 cores)
========================== =================== ===================
