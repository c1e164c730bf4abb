=====================
07: surviving mutants
=====================

The whole sign-off of run 05 caught 24 of 30 mutants over all modules and 11 of 20 in
control logic, against bars of 26 and 14. Several survivors lay in channels 4 and 5, which
no case used, since every case wrote CONTROL with those channels disabled. The bench then
gained checks at the ports: record word 2 against the model's true frequency (within 2)
and phase (within 24 of 256), cases moved onto channels 4 and 5, a pressure case in which no
unreserved page is left while a long packet takes its reserved ones and STATUS bit 1 must
be seen, and a crc_export stall that keeps nine packets open so that contexts above 7 are
used. The check then caught 27 of 30 and 15 of 20 (``make mutants``, and in CI).

These survivors remain. Each changes nothing that a port shows within the bench's budget.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no run fails
   * - ``crx_reset_sync`` stage 1 of the clk_bit reset never reset
     - the clk_bit domain leaves reset one clk_bit edge early; nothing in it reaches a port
       until a run, which needs at least 30 stored words after the reset
   * - ``crx_context_manager`` ``header_seen`` never reset
     - it is loaded from ``hdr_toggle`` on every clock edge while the core reset holds, so
       it is 0 at release either way
   * - ``crx_packet_decoder`` bit 1 of ``crc_count + 1`` stuck at 1
     - the count runs 0, 3, 2 instead of 0, 1, 2; only the compare with 2 is used, which
       still comes on the third CRC octet
   * - ``crx_viterbi`` bit 0 of one branch metric stuck at 0, ``crx_demapper`` training
       gain inverted, ``crx_second_pass`` pad stage never issued
     - each weakens decoding only; the cases decode with a wide margin, and a case at the
       edge of decodability has an outcome the model cannot predict
   * - ``crx_output`` ``request_record_end`` loaded in every cycle
     - RECORDS and CRC_FAILS would miss an event only when one of a record's last two reads
       is refused a bank, which no run produces
   * - ``crx_context_manager`` ``header_job`` inverted
     - a header job may start one cycle later, which shows only in a same-cycle race that no
       run produces
