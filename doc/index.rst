IOCB documents
==============

The IOCB is the memory-tagging I/O coherency bridge of the mobile SoC, built in ASAP7 at 1.1 GHz. It checks and merges tagged AXI4 traffic from an I/O cluster and carries it coherently to the interconnect, with its tag engine on a supply that the SoC can remove.

.. list-table::
   :header-rows: 1

   * - Document
     - What you find there
   * - `IOCB specification <spec.html>`_
     - The plan of the design: floorplan, clocks, resets, units and pipelines, memories, power intent, test, the sizes and margins with their arithmetic, and the protocol models
   * - `IOCB interface <interface.html>`_
     - What you see at the ports and registers, fully enough to build a testbench against
   * - `IOCB integration notes <integration.html>`_
     - Views handed over, supplies and power intent, clamps, bumps, clock and reset requirements, and the home's rules
   * - `IOCB design review <design_review.html>`_
     - Every finding of the reviews, with its fix and the test or run that covers it
