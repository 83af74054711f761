Registers
=========

The host reaches every register through the register protocol on UDP port 0x4D52. An operation carries a 24-bit address, of which bits 23:16 must be zero, bits 15:12 select the unit and bits 11:0 the 32-bit register within it. Each operation is answered with a status.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done, the answer carries the read data or the written data
   * - 1
     - unit in reset, or no answer within 1024 Ethernet cycles. The operation was not performed
   * - 2
     - bad address, a read-only or write-only register accessed the wrong way, a value out of range, or a unit that does not exist. The operation was not performed

A unit reports status 1 by answering with ``reg_error`` and ``reg_rdata`` = 1, and status 2 by ``reg_error`` with any other ``reg_rdata``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Content
     - Clock domains behind it
   * - 0
     - board and Ethernet port
     - Ethernet
   * - 1
     - timing and control
     - bunch, core, Ethernet
   * - 2
     - core, calibration table, record layout and forward mask
     - core, Ethernet
   * - 3
     - output link and readout
     - core, link, Ethernet
   * - 4
     - event aligner
     - core, Ethernet
   * - 5 to 7
     - none, every access gets status 2
     -
   * - 8 + n
     - node receiver n (n = 0 to 7)
     - node n, Ethernet

Every register is 32 bits wide. Bits that a table does not name read as 0 and are ignored on write. The reset value is the value after a board reset, and also the value at configuration. A register without a reset value is a status that follows its source.
