Interface
=========

This document lists everything that can be seen at the ports and registers of
``bittern_top`` and ``bittern_part``. The behaviour behind the values is given
in :doc:`specification`.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_s``
     - in
     - 1
     -
     - sample clock, 166.7 MHz, shared with the ADC row
   * - ``rst_n``
     - in
     - 1
     -
     - reset of the ``clk_s``, ``clk_h`` and ``clk_q`` logic, active low
   * - ``adc_data``
     - in
     - 448
     - ``clk_s``
     - channel c at bits 14c+13 to 14c
   * - ``adc_gain``
     - out
     - 32
     - ``clk_s``
     - gain of channel c for its conversion two cycles later, 1 = low gain
   * - ``trig_frame``
     - out
     - 112
     - ``clk_q``
     - four 28-bit cluster records, record 0 in bits 27 to 0
   * - ``trig_phase``
     - out
     - 1
     - ``clk_q``
     - toggles at every ``clk_q`` rising edge
   * - ``fcmd``
     - in
     - 4
     - ``clk_q``
     - fast command, 4'hA reset, 4'h0 idle
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 20 MHz, asynchronous to ``clk_s``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data, ignored on reads
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data with ``pready`` of a read that ends OKAY, 0 otherwise (also
       for a read that ends with PSLVERR)
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - ``pclk``
     - APB completion and error
   * - ``scan_in``, ``scan_out``
     - in, out
     - 31 each
     - ``clk_s``, ``pclk``
     - scan chains, see below
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - scan mode: every clock gate passes ``clk_s``, reset synchronizers are
       bypassed

Scan chains 0 to 23 belong to the partitions (six each, partition p holds
chains 6p to 6p+5), chains 24 to 29 to the top's ``clk_s`` logic and chain 30
to its ``pclk`` logic. In functional mode hold ``scan_en`` and ``test_mode`` at
0.

Partition ports
---------------

Every partition input is registered inside the partition and every output comes
from a register. ``clk_h`` outputs change only at the ``clk_h`` edges that end
a crossing.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_s``
     - in
     - 1
     -
     - sample clock
   * - ``rst_n``
     - in
     - 1
     - ``clk_s``
     - synchronized reset from the top, registered once inside
   * - ``sample_data``
     - in
     - 112
     - ``clk_s``
     - tagged samples, local channel i at bits 14i+13 to 14i
   * - ``sample_gain``
     - in
     - 8
     - ``clk_s``
     - gain tag of each sample
   * - ``xing_phase``
     - in
     - 2
     - ``clk_s``
     - sample phase, two cycles ahead of the phase it names
   * - ``cfg_clear``
     - in
     - 1
     - ``clk_s``
     - fast-command clear
   * - ``cfg_enable``
     - in
     - 8
     - ``clk_s``
     - channel enables
   * - ``cfg_threshold``
     - in
     - 16
     - ``clk_s``
     - trigger threshold
   * - ``cfg_cfd``
     - in
     - 4
     - ``clk_s``
     - CFD delay (bits 1:0) and fraction (bits 3:2)
   * - ``cfg_ped_lo``
     - in
     - 14
     - ``clk_s``
     - low-gain pedestal
   * - ``cfg_frac_bypass``, ``cfg_res_bypass``
     - in
     - 8 each
     - ``clk_s``
     - table bypass bits
   * - ``cfg_tbl_req``
     - in
     - 1
     - ``clk_s``
     - table access request, held until ``cfg_tbl_ack``
   * - ``cfg_tbl_write``
     - in
     - 1
     - ``clk_s``
     - 1 write, 0 read
   * - ``cfg_tbl_addr``
     - in
     - 12
     - ``clk_s``
     - local channel (11:9), table (8), entry (7:0)
   * - ``cfg_tbl_wdata``
     - in
     - 16
     - ``clk_s``
     - entry to write
   * - ``cfg_tbl_ack``
     - out
     - 1
     - ``clk_s``
     - one-cycle pulse, access done
   * - ``cfg_tbl_rdata``
     - out
     - 16
     - ``clk_s``
     - entry read, valid with ``cfg_tbl_ack``
   * - ``cfg_drained``
     - out
     - 4
     - ``clk_s``
     - pair k has no event in flight
   * - ``res_valid``
     - out
     - 8
     - ``clk_h``
     - channel i has an event in this crossing
   * - ``res_time``
     - out
     - 80
     - ``clk_h``
     - crossing-relative time of channel i at bits 10i+9 to 10i
   * - ``res_energy``
     - out
     - 136
     - ``clk_h``
     - energy of channel i at bits 17i+16 to 17i
   * - ``res_drop``
     - out
     - 8
     - ``clk_s``
     - one-cycle pulse for each dropped event of channel i
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - ``clk_s``
     - scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - as at the top

APB
---

The slave follows the APB protocol with wait states. Every access is handed to
the ``clk_s`` domain through a level request and acknowledge, so an access
takes several ``pclk`` cycles. The request is raised at the end of the setup
phase, or later if the previous handshake has not yet ended. ``pready`` is
low until the access ends. ``pslverr`` is valid with ``pready``.

An access ends with PSLVERR and has no effect when:

* the address is not in the table below,
* the ``clk_s`` logic is in reset, or ``rst_n`` is asserted before the
  ``pclk`` edge at which ``pready`` rises (see below for a table write),
* it reaches ``TBL_DATA`` while either channel of the addressed pair is enabled
  or the pair is not drained,
* it writes a read-only register.

Registers
---------

All registers are 32 bits wide. Bits not listed read as 0 and ignore writes.
``rst_n`` sets the reset values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42540001
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ``GAIN_EN``
   * - 0x008
     - ``CH_ENABLE``
     - RW
     - 0x0
     - bit c enables channel c
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 0x200
     - 15:0 trigger threshold on D
   * - 0x010
     - ``CFD``
     - RW
     - 0x9
     - 1:0 ``DELAY`` (delay - 1), 3:2 ``FRACTION``
   * - 0x014
     - ``PED_LO``
     - RW
     - 0x0
     - 13:0 low-gain pedestal
   * - 0x018
     - ``GAIN``
     - RW
     - 0x06003E00
     - 13:0 ``GAIN_HI``, 29:16 ``GAIN_LO``
   * - 0x01C
     - ``GAIN_HOLD``
     - RW
     - 0x10
     - 7:0 hold count in samples
   * - 0x020
     - ``SEED_THR``
     - RW
     - 0x100
     - 16:0 seed threshold
   * - 0x024
     - ``WINDOW``
     - RW
     - 0x03FF0000
     - 9:0 ``LO``, 25:16 ``HI``
   * - 0x028
     - ``PHASE_ADJUST``
     - RW
     - 0x0
     - 1:0 extra cycles at the next fast-command reset, cleared when applied
   * - 0x02C
     - ``FRAC_BYPASS``
     - RW
     - 0xFFFFFFFF
     - bit c: channel c uses F = F0
   * - 0x030
     - ``RES_BYPASS``
     - RW
     - 0xFFFFFFFF
     - bit c: channel c uses R = 0
   * - 0x040
     - ``TBL_ADDR``
     - RW
     - 0x0
     - 7:0 entry, 8 table (0 fraction, 1 residual), 13:9 channel
   * - 0x044
     - ``TBL_DATA``
     - RW
     - n/a
     - 15:0 table entry at ``TBL_ADDR``
   * - 0x080 + 4c
     - ``DROP[c]``
     - RO, write clears
     - 0x0
     - 7:0 dropped events of channel c, saturating at 255

``TBL_DATA`` reads or writes the entry that ``TBL_ADDR`` names, and a successful
access then increments ``TBL_ADDR[7:0]``, wrapping from 255 to 0. A refused
access leaves ``TBL_ADDR`` unchanged. Writes to ``DROP[c]`` clear the counter
whatever the data, and are the only writes to a read-only address that do not
end with PSLVERR.

The table contents are undefined after power-up, which is why both bypass
registers reset to all ones.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table access while the pair is enabled or not drained
     - PSLVERR, no effect, ``TBL_ADDR`` unchanged
   * - Event of a channel while its table is being written
     - impossible, the pair is disabled and drained
   * - Event release and a second event of the same channel in one crossing
     - the first is shown, the second is dropped and counted
   * - New pulse while the channel's result buffer is full
     - the pulse is dropped and counted
   * - A drop in the same cycle as an APB write to that ``DROP`` counter
     - the counter becomes 0, the drop is not counted
   * - APB access while ``rst_n`` holds the ``clk_s`` logic
     - PSLVERR, no effect
   * - APB access after the ``clk_s`` logic has left reset, but before
       ``rst_n`` has ended for the APB port (see APB during ``rst_n`` in
       :doc:`specification`)
     - PSLVERR with no effect, or served
   * - ``rst_n`` asserted during an access before the ``pclk`` edge at which
       ``pready`` rises, even for one ``clk_s`` cycle
     - PSLVERR, and the access is never served after the reset. A register
       write is lost with the reset, but a table write may already have been
       made.
   * - ``rst_n`` asserted after the ``pclk`` edge at which ``pready`` rises
     - the response stands. A register write that it reports is lost with
       the reset.
   * - ``presetn`` during an access whose request is raised
     - the access completes in the ``clk_s`` domain without a response, and
       the next access waits until its acknowledge has come and gone
   * - Access after ``presetn`` alone, or once ``rst_n`` alone has ended for
       the APB port
     - as without the reset, with no stale data and no extra PSLVERR. An
       access whose setup phase begins at the first ``pclk`` edge after
       ``presetn`` rises is made once.
   * - Access held on the bus while ``presetn`` is asserted
     - not made and not answered; the slave takes no access until its bus
       logic leaves reset at the second ``pclk`` edge after ``presetn`` rises
   * - Fast-command reset while a table access is under way
     - the access completes, tables are kept
   * - Write to ``PHASE_ADJUST`` in the cycle in which a reset clears it
     - the write is kept and applies to the next reset
   * - ``fcmd`` held at 4'hA for many crossings
     - one reset, the decoder re-arms after two idle captures
