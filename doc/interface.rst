..
   ============================================================================
   interface.rst: ports, protocols and registers of the engine
   ============================================================================

=============================================
Pequi-JD joint-detection engine: interface
=============================================

1 Overview
==========

``jd_engine`` exchanges data with the chip through five interfaces. The slot buffer
replays a slot's chip samples on a valid/ready stream and writes the channel
estimates through a write-only port, both on the west edge. A one-cycle strobe
starts a slot and ``slot_busy`` reports it, on the north edge beside a four-phase
register port. The soft symbols leave on a valid/ready stream on the east edge.
What is seen at these ports is specified here, and the processing behind them in
the specification.

1.1 Conventions
---------------

The register port is synchronous to ``reg_clk``, and every other port except the
clocks, the resets and the test ports is synchronous to ``clk``. Cycle c
of a clock is the period that ends at its rising edge c. An input is taken at that
edge and an output changes only just after an edge, so the value of a port in cycle
c is its value at edge c. All signals are active high except the resets. Numbers are
two's complement unless they are called unsigned, and a complex word is {I, Q} with
I in the upper half.

A transfer on a valid/ready stream happens in every cycle in which valid and ready
are both high.

2 Ports
=======

The ports are listed below. The reset value is the value of an output while the
reset of its own domain is asserted. An output without one is not defined until the
stream or handshake that carries it says so.

================  ===  =====  ===========  ======  ==========================================================
Port              Dir  Width  Clock        Reset   Description
================  ===  =====  ===========  ======  ==========================================================
``clk``           in   1                           Core clock, 78.125 MHz (20 MHz in shift)
``rst_n``         in   1      async                Core reset, active low
``reg_clk``       in   1                           Register clock, 50 MHz (20 MHz in shift), asynchronous to ``clk``
``reg_rst_n``     in   1      async                Register-port reset, active low
``smp_valid``     in   1      ``clk``              A chip sample is offered
``smp_ready``     out  1      ``clk``      0       The engine takes the offered sample
``smp_i``         in   12     ``clk``              Sample, real part
``smp_q``         in   12     ``clk``              Sample, imaginary part
``smp_ant``       in   3      ``clk``              Antenna tag of the sample
``che_we``        in   1      ``clk``              Channel-estimate write
``che_addr``      in   10     ``clk``              {user[2:0], antenna[2:0], tap[3:0]}
``che_data``      in   32     ``clk``              {I[15:0], Q[15:0]} of the tap
``slot_strobe``   in   1      ``clk``              One-cycle pulse that starts a slot
``slot_busy``     out  1      ``clk``      1       A slot is running, or the core is in reset or leaving it
``reg_req``       in   1      ``reg_clk``          Register request, four-phase
``reg_we``        in   1      ``reg_clk``          1 for a write, 0 for a read
``reg_addr``      in   8      ``reg_clk``          Word address
``reg_wdata``     in   32     ``reg_clk``          Write data
``reg_ack``       out  1      ``reg_clk``  0       Acknowledge, four-phase (0 under ``reg_rst_n`` only)
``reg_rdata``     out  32     ``reg_clk``          Read data, valid while ``reg_ack`` is high after a read
``sym_valid``     out  1      ``clk``      0       A soft symbol is offered
``sym_ready``     in   1      ``clk``              The receiver takes the offered symbol
``sym_i``         out  16     ``clk``              Soft symbol, real part
``sym_q``         out  16     ``clk``              Soft symbol, imaginary part
``sym_code``      out  4      ``clk``              Code index of the symbol
``test_mode``     in   1      static               1 in the shift mode, 0 in the functional mode
``scan_en``       in   1      static               Scan shift enable
``scan_in``       in   9      both                 Scan chain inputs, chain i on bit i
``scan_out``      out  9      both                 Scan chain outputs, tied low in the RTL
================  ===  =====  ===========  ======  ==========================================================

``rst_n`` and ``reg_rst_n`` are asynchronous inputs. ``test_mode`` and ``scan_en``
are static within a mode. ``scan_in`` is read and ``scan_out`` driven only in the
shift mode, chains 0 to 7 on ``clk`` and chain 8 on ``reg_clk``.

3 Chip-sample stream
====================

During a slot the engine takes exactly 2 x 8 x 367 = 5,872 samples: data field 1
antennas 0 to 7, then data field 2 antennas 0 to 7. Each antenna's 367 samples come
in chip order, and sample j of antenna a is e(a, j) of the matched filter
(specification, section 3.5). ``smp_ant`` carries the antenna of the sample. The
slot's first sample is the first transfer after the cycle in which its strobe is
accepted.

``smp_ready`` follows the rules below.

* While ``slot_busy`` is low outside reset, ``smp_ready`` is high and every offered
  sample is taken and discarded. It rises in the same cycle in which ``slot_busy``
  falls.
* During a slot ``smp_ready`` may be low in any cycle, but a source that keeps
  offering samples, in any pattern of ``smp_valid``, is always served.
* After the slot's 5,872nd sample and until the slot ends, ``smp_ready`` is low.
* While ``rst_n`` is asserted, and until ``slot_busy`` falls after it, ``smp_ready``
  is low.

A sample whose ``smp_ant`` differs from the antenna the engine expects sets
FLAGS.TAG_ERR and is consumed as if it carried the expected tag. Discarded samples
are not checked. The engine takes whatever is on ``smp_i``, ``smp_q`` and
``smp_ant`` at the edge of a transfer, and places no rule on them between transfers,
so the source may change or withdraw a sample that has not been taken.

4 Channel-estimate writes
=========================

A write is offered by raising ``che_we`` for one cycle with ``che_addr`` and
``che_data``. There is no ready and no read-back. A write in cycle c is performed if
``slot_busy`` is low in cycle c, and it is then used by every later slot. Otherwise
it is dropped, and it sets FLAGS.CHE_BUSY unless the core is in reset (section 9.2).

The address is {user[2:0], antenna[2:0], tap[3:0]} and the data {I[15:0], Q[15:0]},
so the 1,024 words hold 16 taps for each of 8 users on each of 8 antennas. The
estimates are kept from slot to slot until they are rewritten. They are undefined
after power-up and after ``rst_n``, and every estimate that an active code uses must
then be written again. Estimates of users that no active code uses are never read.

5 Slot control
==============

A strobe is a one-cycle pulse on ``slot_strobe``. A strobe in cycle c is accepted
if ``slot_busy`` is low in cycle c and no sample was discarded in cycles c-16 to c.
``rst_n`` clears the discard window. ``slot_busy`` is then high from cycle c+1. The configuration registers are frozen
for the slot from that edge on, and a register write performed at the accepting
edge itself is part of the slot's configuration.

A strobe that is not accepted is dropped. It sets FLAGS.STROBE_BUSY if
``slot_busy`` is high in its cycle, unless the core is in reset (section 9.2). It
sets FLAGS.STROBE_DRAIN if ``slot_busy`` is low and it was dropped only because of a
discarded sample. A strobe held high for several cycles is judged in each of them,
so the second and later cycles of an accepted strobe set STROBE_BUSY.

``slot_busy`` stays high until the transfer of the slot's last symbol, in cycle c1,
and is low from cycle c1+1. It falls just after edge c1, at which that symbol is
transferred. A slot with no active code (CODE_EN = 0) sends no symbol and ends in
cycle c1 = s + 7, where s is the cycle of its 5,872nd transfer, for any rhythm of
the source, so ``slot_busy`` is low from cycle s + 8. The slot length c1 - c0 of a slot accepted in cycle c0,
which is the number of cycles in which ``slot_busy`` is high for it, is written to
CYCLES. A read performed in cycle c1+2 or later returns it.

The slot buffer starts the replay once it sees ``slot_busy`` high. It must finish or
abandon the replay before the next strobe, and must offer no sample in the 16 cycles
before that strobe or in its cycle.

6 Soft-symbol stream
====================

The symbols of a slot leave in the order of the specification (section 2.2), each
code's 22 symbols in symbol order, so a slot with K active codes sends 44 K symbols.
``sym_i`` and ``sym_q`` are the real and imaginary parts of the soft symbol and
``sym_code`` is its code index. The symbol index is not sent, because the order
defines it.

``sym_valid`` may rise whatever the level of ``sym_ready``. Once it is high it stays
high, and ``sym_i``, ``sym_q`` and ``sym_code`` stay unchanged, until the symbol is
transferred. The engine never drops a symbol. While ``sym_ready`` is low the engine
stalls as soon as its output buffer is full, and the slot lasts until every symbol
has been taken. ``sym_valid`` is low while ``rst_n`` is asserted, and a symbol on the
port when the reset asserts is lost.

Stalls on either stream change only the slot length. Every symbol value and the
order are the same whatever the pattern of ``smp_valid`` and ``sym_ready``.

7 Register port
===============

7.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``. A transfer runs as
follows.

1. The master drives ``reg_addr``, ``reg_we`` and, for a write, ``reg_wdata``, and
   raises ``reg_req``. It holds all four stable until it sees ``reg_ack`` high.
2. The port loads the request at the first edge at which ``reg_req`` is high and was
   low at the edge before, provided that the previous handshake has closed (state
   IDLE with the acknowledge synchronizer low). A rising edge seen earlier is
   remembered and served once the previous handshake has closed.
3. The access is performed once in the ``clk`` domain. A read takes the register's
   value at the ``clk`` edge of the access. A write updates the register or is
   dropped (section 8.3).
4. ``reg_ack`` rises. After a read, ``reg_rdata`` holds the value read and stays
   stable while ``reg_ack`` is high. After a write, ``reg_rdata`` holds the value of
   the last read. It has no reset value and is unknown until the first read.
5. The master lowers ``reg_req``. ``reg_ack`` falls at the first edge at which
   ``reg_req`` is low.

The master may raise ``reg_req`` again once it has seen ``reg_ack`` low. With both
domains out of reset and ``clk`` at 12.8 ns, ``reg_ack`` rises 4 to 6 ``reg_clk``
cycles after the edge that loads the request. The spread comes from the two
synchronizers. If the master lowers ``reg_req`` before ``reg_ack`` rises, which it
must not do, the access is still performed once and ``reg_ack`` is high for one
cycle.

7.2 State machine
-----------------

The ``reg_clk`` side of the port is the state machine below. It leaves a state at
the first edge at which the condition holds.

=======  ===========  ===============  ===========================================================  ===========
State    ``reg_ack``  Request to core  Leaves when                                                  Next
=======  ===========  ===============  ===========================================================  ===========
IDLE     0            0                A rising edge of ``reg_req`` (now or remembered) and the     REQ
                                       acknowledge synchronizer is low. The request is loaded.
REQ      0            1                The acknowledge synchronizer is high and the core is out     REQ with
                                       of reset. ``reg_ack`` rises and the read data is loaded.     ``reg_ack``
REQ      1            1                At the next edge. ``reg_ack`` falls if ``reg_req`` is low.   ACK, or DONE
                                                                                                    if
                                                                                                    ``reg_req``
                                                                                                    is low
ACK      1            0                ``reg_req`` is low.                                          DONE
DONE     0            0                The acknowledge synchronizer is low.                         IDLE
=======  ===========  ===============  ===========================================================  ===========

The core's reset state reaches the machine through the flop that drives
``reg_ack`` alone, and every other flop of the machine follows that flop one edge
later. A fall of ``rst_n`` close to an edge therefore either lets ``reg_ack`` rise at
that edge, so that the handshake closes normally, or holds it low, so that the
request waits and is performed after the core leaves reset (section 10).

``reg_rst_n`` returns the machine to IDLE and clears ``reg_ack`` and the request to
the core at once. The request holding registers and the read-data register have no
reset, so a reset never changes what the core may still be sampling or what the
master is reading. On the ``clk`` side the request level passes a two-flop
synchronizer, and the access is performed at its rising edge. The core's acknowledge
rises with the access, falls when the synchronized request is low, and returns to
``reg_clk`` through a second two-flop synchronizer.

8 Registers
===========

8.1 Register map
----------------

The registers sit in the ``clk`` domain at the 8-bit word addresses below.

=========  ==========  ======  ==============  ===================================================
Address    Name        Access  Reset value     Content
=========  ==========  ======  ==============  ===================================================
0x00       ID          RO      0x4A440101      Block identifier (section 8.5)
0x01       CTRL        RW*     0x00000004      C, codes cancelled per stage
0x02       SIGMA2      RW*     0x00000000      Noise variance added to the diagonal
0x03       CODE_EN     RW*     0x0000FFFF      Active codes
0x04       SCALE       RW*     0x000E0211      Shifts S_T, S_Y and S_Z
0x05       STATUS      RO      0x00000000      Busy, data field, stage and completed slots
0x06       FLAGS       R/W1C   0x00000000      Sticky event flags
0x07       CYCLES      RO      0x00000000      Length of the last completed slot
0x10+k     CHIPS[k]    RW*     0x00000000      Chips of code k, k = 0 to 15
0x20+k     USER[k]     RW*     0x00000000      User of code k, k = 0 to 15
=========  ==========  ======  ==============  ===================================================

Every other address is unmapped. It reads 0 and ignores writes, which are still
acknowledged. Field bits not listed below read 0 and ignore writes.

8.2 Fields
----------

The fields of each register are given below.

===========  ===========  =========  ==================================================================
Register     Bits         Field      Meaning
===========  ===========  =========  ==================================================================
CTRL         [3:0]        C          Codes cancelled per stage, 4 to 8. A written value below 4 is
                                     stored as 4, and one above 8 as 8.
SIGMA2       [14:0]       SIGMA2     Noise variance added to the real part of the diagonal, in the
                                     units of R (unsigned). 0 gives the zero-forcing solution.
CODE_EN      [15:0]       CODE_EN    Bit k enables code k
SCALE        [4:0]        S_T        Rounding shift of the correlation blocks
SCALE        [12:8]       S_Y        Rounding shift of the matched filter
SCALE        [20:16]      S_Z        Shift from Y to the 16-bit right-hand side. A written value
                                     above 16 is stored as 16.
STATUS       [0]          busy       ``slot_busy`` in the cycle of the access
STATUS       [1]          field      Data field being processed (0 for the first)
STATUS       [3:2]        stage      Stage being processed (0 to 2)
STATUS       [5:4]        SLOTS      Completed slots modulo 4 (section 8.5). Reads 0 before
                                     release 1.3.
FLAGS        [5:0]                   Section 8.4
CYCLES       [31:0]       CYCLES     ``clk`` cycles of the last completed slot (section 5)
CHIPS[k]     [2q+1:2q]    chip q     Chip q of code k (q = 0 to 15). 0 is +1, 1 is +j, 2 is -1
                                     and 3 is -j.
USER[k]      [2:0]        user       User whose channel estimates code k uses
===========  ===========  =========  ==================================================================

STATUS.field is 0 from the cycle after a strobe is accepted and becomes 1 when the
first data field's last symbol has been sent (with CODE_EN = 0, when the first
field's front end has finished). STATUS.stage becomes 0 when a field's back end
starts and counts up as each later stage starts. A skipped stage leaves it
unchanged. It keeps its value through the
front end of the next field, so it gives the stage only while the back end runs.
Outside a slot both hold the values last reached (0 after ``rst_n``). CYCLES is 0
after ``rst_n``, and a slot abandoned by ``rst_n`` never updates it.

8.3 Access rules
----------------

A read always takes the register's value at the ``clk`` edge of the access, whether
a slot is running or not. A write to an RW* register is performed if ``slot_busy``
is low in the cycle of the access. If it is high, the write is acknowledged, dropped,
and sets FLAGS.REG_BUSY. Writes to FLAGS are performed at any time. Writes to ID,
STATUS, CYCLES and unmapped addresses are acknowledged and ignored, and set no flag.

8.4 Flags
---------

Each FLAGS bit is set by an event and stays set until it is cleared by writing 1 to
it. Writing 0 has no effect. If an event and a clearing write meet in one cycle, the
event wins and the bit stays 1. The events are listed below.

=====  ==============  ========================================================================
Bit    Name            Set by
=====  ==============  ========================================================================
0      TAG_ERR         A sample of a slot whose ``smp_ant`` is not the expected antenna
1      CHE_BUSY        A channel-estimate write dropped because ``slot_busy`` was high
2      STROBE_BUSY     A strobe dropped because ``slot_busy`` was high
3      REG_BUSY        A write to an RW* register dropped because ``slot_busy`` was high
4      STROBE_DRAIN    A strobe dropped only because of a sample discarded in its window
5      PIVOT_CLIP      A pivot below 1 in any factorization of the slot (specification,
                       section 3.7)
=====  ==============  ========================================================================

A flag is set within 4 ``clk`` cycles of the cycle of its event at the port.
PIVOT_CLIP is set during the slot and at the latest when the slot ends. None of the
events is counted while the core is in reset.

8.5 Identifier and completed slots
----------------------------------

ID holds 0x4A44 in its upper half, 0x01 in bits [15:8] for the register map, and the
metal revision in bits [7:0]. The releases and their values are given below. The
base layers of releases 1.1 and 1.2 differ, but their function does not, so they
share one ID; the integration notes tell them apart by their views.

=========  ==========  =========================================================
Release    ID          Register map
=========  ==========  =========================================================
1.0 - 1.2  0x4A440100  STATUS[5:4] reads 0
1.3        0x4A440101  STATUS[5:4] is SLOTS
=========  ==========  =========================================================

SLOTS counts completed slots modulo four. It steps by one at the ``clk`` edge at
which a completed slot loads CYCLES (section 5), so that a slot abandoned by
``rst_n`` is not counted. It is read-only: no write to any register changes it,
including writes to STATUS and FLAGS. ``rst_n`` resets it to 0, and ``reg_rst_n``
alone leaves it unchanged.

A read takes SLOTS at the edge of the access, as it takes CYCLES (section 8.3). Let
edge e be the ``clk`` edge at which SLOTS steps and CYCLES loads. A read performed
at edge e returns the count and CYCLES of before the step. A read performed at edge
e + 1 or later returns the new count and the new CYCLES. A read therefore never
shows a new count with the old CYCLES, or the reverse.

Software counts completed slots by the difference, modulo four, between two reads
of STATUS. The count is exact as long as at most three slots complete between two
reads, that is, as long as STATUS is read at least once in every three completed
slots. A 5 ms subframe holds at most three slots, so one read per subframe is
enough. FLAGS has no sticky slot flag for this purpose, because a slot completing
between a read and the clearing write would be lost.

9 Resets
========

9.1 Ports in reset
------------------

Each reset acts on its own domain, and the other domain keeps running. The table
below gives what every interface shows and accepts while each reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Interface
     - ``rst_n`` asserted
     - ``reg_rst_n`` asserted
   * - Chip samples
     - ``smp_ready`` low, nothing taken
     - Unaffected
   * - Channel estimates
     - Writes dropped without a flag
     - Unaffected
   * - Slot control
     - ``slot_busy`` high, strobes dropped without a flag
     - Unaffected, a running slot continues
   * - Soft symbols
     - ``sym_valid`` low, the slot is abandoned
     - Unaffected
   * - Register port
     - Requests are loaded and wait. ``reg_ack`` keeps its level and the handshake
       goes on, but no request is acknowledged.
     - ``reg_ack`` low, requests not loaded. A request in flight may or may not be
       performed.
   * - Registers
     - Reset to their reset values
     - Unchanged

9.2 Leaving reset
-----------------

Let edge 1 be the first ``clk`` edge after ``rst_n`` rises, with ``rst_n`` rising
clear of a ``clk`` edge. Each step below is one edge later if the first stage of the
reset synchronizer resolves late.

* In cycles 1 and 2 the core is still in reset. Strobes and channel-estimate writes
  are dropped without a flag, and ``slot_busy`` is high.
* In cycle 3 the core is out of reset and ``slot_busy`` is still high. A strobe or a
  write in this cycle is dropped and sets STROBE_BUSY or CHE_BUSY.
* From cycle 4 on ``slot_busy`` is low and ``smp_ready`` high, and the rules of
  sections 3 to 5 apply. A strobe in cycle 4 is accepted if no sample is offered in
  it.

On ``reg_clk`` the core's reset is released at the second edge after ``rst_n``
rises, and no request is acknowledged before. A request that was pending is then
performed on the registers' reset values.

The register port leaves ``reg_rst_n`` at the second ``reg_clk`` edge after the
rise, and the third edge can load a request. The reset clears the port's copy of
the previous ``reg_req`` level, so a ``reg_req`` that is high at that edge is a new
request, whether it rose just then or was held through the reset.

9.3 Minimum lengths
-------------------

Each reset must be held for at least the lengths below. The specification derives
them (section 7.2).

=============  ==============================================
Reset          Minimum low time
=============  ==============================================
``rst_n``      4 ``clk`` cycles and 3 ``reg_clk`` cycles
``reg_rst_n``  4 ``reg_clk`` cycles
=============  ==============================================

Either reset may be asserted at any time, alone or with the other, and both clocks
run during reset. At power-up both are asserted together.

10 Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one address or
resource, or where their order matters. Where it says that the order is free, both
outcomes are correct and the flag shows which one happened.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Situation
     - Outcome
   * - Channel-estimate write while ``slot_busy`` is high
     - Dropped, sets CHE_BUSY (no flag while the core is in reset, section 9.2)
   * - Strobe while ``slot_busy`` is high
     - Dropped, sets STROBE_BUSY (no flag while the core is in reset)
   * - Channel-estimate write and strobe in one cycle, ``slot_busy`` low
     - The write is performed and the slot uses it. The strobe is judged by its own
       rule.
   * - Sample offered in the strobe's cycle, or discarded in the 16 cycles before,
       ``slot_busy`` low
     - The sample is discarded and the strobe is dropped with STROBE_DRAIN
   * - Strobe dropped both because ``slot_busy`` is high and because of the window
     - STROBE_BUSY only. No sample is discarded while ``slot_busy`` is high.
   * - Samples while idle
     - Taken and discarded, with no tag check. Each one restarts the 16-cycle
       window.
   * - Sample with the wrong antenna tag
     - Sets TAG_ERR. The sample is consumed as the expected antenna's, and the
       count and order of the slot are unchanged.
   * - ``smp_valid`` low, or ``smp_ready`` low, in a slot
     - No transfer. The engine waits, and only the slot length changes.
   * - ``sym_ready`` low
     - ``sym_valid`` and the symbol hold. The engine stalls when its output buffer is
       full, and only the slot length changes.
   * - Register write to an RW* register while ``slot_busy`` is high
     - Acknowledged, dropped, sets REG_BUSY
   * - Register write in the strobe's cycle
     - The order is free. If the access is performed at the edge that accepts the
       strobe, the write takes effect and the slot uses it. If it is performed one
       edge later or after, it is dropped with REG_BUSY. The crossing between the
       clocks decides which.
   * - Register read while a slot runs
     - Performed. STATUS, FLAGS and CYCLES show their values at the access.
   * - STATUS read at the edge at which a completed slot loads CYCLES
     - The read returns SLOTS before the step (and CYCLES before the load). A
       read one edge later returns both new values (section 8.5).
   * - FLAGS write of 1 and an event on the same bit, same cycle
     - The event wins and the bit stays 1
   * - FLAGS read and an event, same cycle
     - The read returns the value before the event. The next read shows the bit.
   * - Register access while ``rst_n`` is asserted
     - The request waits. It is performed after the core leaves reset, on the
       registers' reset values, and acknowledged then. A write takes effect unless a
       strobe is accepted first.
   * - Request loaded but not yet acknowledged when ``rst_n`` asserts
     - Performed again after the core leaves reset. A write performed before the
       reset is cleared by it and then written again.
   * - Handshake already acknowledged when ``rst_n`` asserts
     - Closes normally. ``reg_ack`` falls when ``reg_req`` falls, and ``reg_rdata``
       keeps the value read before the reset.
   * - Register access while ``reg_rst_n`` is asserted
     - Not loaded and not acknowledged
   * - Request in flight when ``reg_rst_n`` asserts
     - The order is free. The access is performed once or not at all, and if it is
       performed it uses the requested address and data. ``reg_ack`` is low, and
       the master must repeat the access after the reset.
   * - New ``reg_req`` while the previous handshake is still closing
     - Remembered and served once the acknowledge synchronizer is low
   * - ``rst_n`` in a slot
     - The slot is abandoned and no further symbol is sent. After the reset the
       slot buffer's remaining samples are discarded. A strobe is accepted from the
       17th cycle after the last of them.
   * - ``reg_rst_n`` in a slot
     - The slot continues and is unaffected
   * - Write of C below 4 or above 8, or of S_Z above 16
     - Stored as 4, 8 or 16
   * - Slot with CODE_EN = 0
     - Takes its 5,872 samples, sends no symbol, and ends in cycle s + 7, s being
       the cycle of the last sample's transfer (section 5)

11 Test mode
============

In the functional mode ``test_mode`` and ``scan_en`` are 0, ``scan_in`` is not read,
and ``scan_out`` carries no meaning. In the shift mode both are 1, both clocks run at
50 ns, and chain i shifts from ``scan_in[i]`` to ``scan_out[i]``. ``test_mode``
bypasses the reset synchronizers, so each reset port drives its flops directly, and
every clock gate passes its clock while ``scan_en`` is high. The chain lengths are
set by the layout.
