Lane synthesis: arrays mapped as memories
=========================================

The first synthesis of the lane RTL stopped at the final netlist check:

.. code-block:: text

   Warning: Cell dict_lane_output_queue$dict_lane.u_back.u_output_queue.entry is an unmapped internal cell of type $mem_v2.
   ERROR: Found 1 problems in 'check -assert'.

The output queue keeps its eight entries in an unpacked array, and each entry
is written on the output of its own clock gate. The SystemVerilog reader made
the array a memory, and Yosys then refused to map a memory whose write ports
have different clocks:

.. code-block:: text

   Not mapping memory \entry in module \dict_lane_output_queue (write clock 1 is incompatible with other clocks).

Every memory of the lane is an SRAM macro behind a wrapper, so no memory needs
to be inferred. The flow now passes ``--no-implicit-memories`` to the reader
(``SYNTH_SLANG_ARGS`` in the common ASAP7 settings), and every array becomes
flops. Synthesis then passed with 10,717 flops and 61,017 cells for the RTL of
that day.
