=======================
CORINNA-PRD interface
=======================

1 Conventions
=============

All ``clk`` ports are sampled and driven on the rising edge of ``clk`` and
all APB ports on the rising edge of ``apb_clk``. A valid and ready pair
transfers a word in every cycle in which both are high. A sender holds its
word and valid until the transfer. Bit 0 is the least significant bit, and
multi-bit fields are unsigned unless marked sN (signed, two's complement).
The function behind every field is given in the CORINNA-PRD specification.

2 Top ports
===========

The ports of ``corinna_prd`` are listed in the table below. Budgets count
from the mean clock arrival at the port registers. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs carry 4 fF.

==============================  =====  =====  ===========  ============  ==============================================
Port                            Dir    Bits   Clock        Budget        Function
==============================  =====  =====  ===========  ============  ==============================================
``clk``                         in     1                                 detector clock, 1.35 GHz
``rst_n``                       in     1      async                      ``clk`` domain reset, active low
``smp_valid``                   in     1      ``clk``      260 ps        sample beat valid
``smp_ready``                   out    1      ``clk``      260 ps        beat accepted when high with ``smp_valid``
``smp_data``                    in     160    ``clk``      260 ps        stream s at bits 20 s + 19 to 20 s
``smp_symbol``                  in     4      ``clk``      260 ps        symbol index in the slot, 0 to 13
``smp_occasion``                in     2      ``clk``      260 ps        group: 0, 1 PRACH occasion, 2 PUCCH, 3 drop
``smp_first``                   in     1      ``clk``      260 ps        first beat of a symbol
``smp_last``                    in     1      ``clk``      260 ps        last beat of a symbol
``pusch_in_valid``              in     1      ``clk``      330 ps        front end's PUSCH valid
``pusch_in_data``               in     512    ``clk``      330 ps        front end's PUSCH data
``pusch_out_valid``             out    1      ``clk``      330 ps        ``pusch_in_valid`` four cycles later
``pusch_out_data``              out    512    ``clk``      330 ps        ``pusch_in_data`` four cycles later
``rpt_valid``                   out    1      ``clk``      370 ps        report valid
``rpt_ready``                   in     1      ``clk``      370 ps        report accepted
``rpt_data``                    out    64     ``clk``      370 ps        report word, section 5
``apb_clk``                     in     1                                 APB clock, 100 MHz
``apb_rst_n``                   in     1      async                      ``apb_clk`` domain reset, active low
``apb_sel``                     in     1      ``apb_clk``  4 ns          PSEL
``apb_enable``                  in     1      ``apb_clk``  4 ns          PENABLE
``apb_write``                   in     1      ``apb_clk``  4 ns          PWRITE
``apb_addr``                    in     12     ``apb_clk``  4 ns          PADDR, byte address, bits 1 to 0 ignored
``apb_wdata``                   in     32     ``apb_clk``  4 ns          PWDATA
``apb_rdata``                   out    32     ``apb_clk``  4 ns          PRDATA
``apb_ready``                   out    1      ``apb_clk``  4 ns          PREADY
``apb_slverr``                  out    1      ``apb_clk``  4 ns          PSLVERR
``irq``                         out    1      ``apb_clk``  4 ns          interrupt, active high, level
``scan_en``                     in     1                   30%           scan shift enable
``scan_in``                     in     114                 30%           chains 79 to 0 partitions, 111 to 80 ``clk``,
                                                                         113 to 112 ``apb_clk``
``scan_out``                    out    114                 30%           chain outputs
==============================  =====  =====  ===========  ============  ==============================================

Partition ``u_corr_nw`` owns scan chains 19 to 0, ``u_corr_sw`` 39 to 20,
``u_corr_ne`` 59 to 40 and ``u_corr_se`` 79 to 60.

3 Sample link
=============

A symbol is sent as groups in the order of the specification (section 3.1),
with ``smp_first`` on its first beat, ``smp_last`` on its last beat and
``smp_symbol`` constant over it. A one-beat symbol has both flags set.
``smp_ready`` may fall at any beat. It falls when the detector's symbol
buffers are both busy, when symbols start more often than once in seven
cycles, or while a slot start that activates a new configuration waits for
the configuration before the active one to retire (specification,
section 3.2), and the FFT block must then hold the beat. The detector
sustains one symbol in 12,041 cycles with every group present.

4 PUSCH bus
===========

``pusch_out_valid`` and ``pusch_out_data`` equal ``pusch_in_valid`` and
``pusch_in_data`` of four cycles before, in every cycle, also while ``rst_n``
is asserted. The bus has no ready and is never stalled. After power-up the
outputs are unknown for four cycles.

5 Report link
=============

A report is one 64-bit word. Bits 63 to 62 hold the kind (1 PRACH, 2 PUCCH
format 0, 3 PUCCH format 1), bits 61 to 60 the occasion or PRB slot, and bits
59 to 56 the last symbol of the preamble or resource. The other fields are
given in the table below.

===========  ============================================  ==============================================
Bits         PRACH                                         PUCCH
===========  ============================================  ==============================================
55           preamble index r x ``zones`` + z, bit 5       DTX
54 to 53     preamble index, bits 4 to 3                   value
52 to 50     preamble index, bits 2 to 0                   hypothesis, bits 3 to 1
49           timing advance, bit 7                         hypothesis, bit 0
48 to 42     timing advance, bits 6 to 0                   0
41 to 32     0                                             0
31 to 0      metric, bits 33 to 2 of the spine sum (s32)   energy E, bits 33 to 2 of the spine sum (s32)
===========  ============================================  ==============================================

For format 0 the value is j of the winning hypothesis and the hypothesis
field is m0 + j x 6 or m0 + j x 3 modulo 12. For format 1 the hypothesis is
m0, and the value holds the BPSK bit in bit 53, or QPSK bit 1 in bit 54 and
bit 0 in bit 53. A DTX report holds value 0 and still carries the hypothesis
and energy of the decision. Reports of one PRACH occasion come in preamble
order, and PUCCH reports follow the PRACH reports of the same symbol in PRB
slot order.

The queue holds 16 reports. When ``rpt_ready`` is low and the queue is full,
a new report is dropped and counted, and the overflow event is raised. Reports
that are in the queue are never lost by a drop.

6 APB registers
===============

Accesses take two cycles (setup and access) plus any wait. The registers are
listed in the table below. Unlisted addresses read 0 and ignore writes
without an error, bits outside the listed fields read 0 and ignore writes,
and ``BANK_HI`` reads 0. W1C bits clear where 1 is written.

=======  ===============  =====  ==============================================================================
Offset   Name             Type   Fields
=======  ===============  =====  ==============================================================================
0x000    ``ID``           RO     0x50524402, bits 7 to 0 the revision (0x01 up to release 1.3)
0x004    ``CTRL``         RW     0 ``enable``
0x008    ``COMMIT``       RW     0 write 1 to copy every configuration register to the ``clk`` side; reads 1
                                 while a copy is in flight, which lands 4 cycles after the write ends
0x00C    ``STATUS``       RO     0 ``clk`` side out of reset, 1 copy in flight, 2 ``join_error`` seen,
                                 3 overflow seen (2 and 3 stay set until ``apb_rst_n``, through ``rst_n``
                                 and writes of ``IRQ_STATUS``), 4 a new pending set waits for a slot start,
                                 5 active epoch, turned once the configuration before it has retired
                                 (bits 2 to 5 at most 12 cycles behind the ``clk`` side)
0x010    ``IRQ_STATUS``   W1C    0 report overflow, 1 join error, 2 ``copy_done`` (from release 1.4)
0x014    ``IRQ_ENABLE``   RW     0 report overflow, 1 join error, 2 ``copy_done`` (from release 1.4)
0x018    ``DROPPED``      RO     15 to 0 reports dropped (saturating), cleared by any write
0x020    ``PRACH_CFG``    RW     1 to 0 occasion mask, 2 two roots, 7 to 4 ``start``, 11 to 8 ``len`` (1 to 14),
                                 19 to 12 ``ncs`` (1 to 139), 26 to 20 ``zones`` (1 to 64,
                                 1 to 32 with two roots)
0x024    ``PRACH_ROOT``   RW     7 to 0 root 0 bank word, 15 to 8 root 1 bank word
0x028    ``PRACH_THR``    RW     15 to 0 ``prach_thr``
0x02C    ``PUCCH_THR``    RW     15 to 0 ``pucch0_thr``, 31 to 16 ``pucch1_thr``
0x030    ``PUCCH_HOP0``   RW     4 bits a symbol for symbols 7 to 0, offset h[l] of 0 to 11
0x034    ``PUCCH_HOP1``   RW     23 to 0, symbols 13 to 8
0x038    ``PRACH_ROT``    RW     6 to 0 c_0 of occasion 0, 14 to 8 c_1 of occasion 1
0x03C    ``PRACH_MIN``    RW     15 to 0 ``prach_min``, the PRACH floor in units of 2^12 (specification,
                                 section 3.8), 0 for no floor
0x040    ``PUCCH_PRB``    RW     slot s at 0x040 + 0x10 s: 0 enable, 1 format 1, 5 to 2 m0, 6 two bits
                                 (QPSK or four hypotheses), 11 to 8 start symbol, 15 to 12 length (1 to 14),
                                 23 to 16 base sequence bank word
0x044    ``PUCCH_COV0``   RW     slot s at 0x044 + 0x10 s: cover difference c_n of data symbols n = 0 to 3
                                 at bits 8 n + 6 to 8 n
0x048    ``PUCCH_COV1``   RW     slot s at 0x048 + 0x10 s: c_n of data symbols n = 4 to 6 at bits
                                 8 (n - 4) + 6 to 8 (n - 4)
0x080    ``BANK_ADDR``    RW     7 to 0 bank word address
0x084    ``BANK_LO``      RW     bank word bits 31 to 0
0x088    ``BANK_HI``      WO     a write sends {data, ``BANK_LO``} to word ``BANK_ADDR`` of every partition
                                 and then increments ``BANK_ADDR`` modulo 256, so word 0 follows word 255
=======  ===============  =====  ==============================================================================

Every register resets to 0. The configuration registers are ``CTRL`` and
0x020 to 0x07C. Each takes effect only through ``COMMIT``, which loads them
into the committed image, and then at a slot start (specification,
section 3.2). ``COMMIT`` reads 1 until the copy has landed in the ``clk``
side's pending set. ``BANK_HI`` ends when the ``clk`` side has acknowledged
the word, 7 cycles after its setup phase starts, or at most 14 when it first
waits for a copy or bank word in flight (the longest wait is that of the
first ``BANK_HI`` after ``apb_rst_n``). ``DROPPED`` and ``IRQ_STATUS``
follow the ``clk`` side with the same delay as ``STATUS``, which is at most
5 cycles when no event word is in flight. These figures and those of the
``COMMIT`` and ``STATUS`` rows are counted in the RTL with ``clk`` at
1.35 GHz and ``apb_clk`` at 100 MHz, taking at most three edges of the
receiving clock for each synchronizer, an answer of the ``clk`` side within
4.5 ns (before the next ``apb_clk`` edge), and for a change that just misses
an event word the whole handshake of that word first. Note that releases
before 1.2 have no ``PRACH_MIN``, so 0x03C reads 0 there.

``IRQ_STATUS`` bit 2 ``copy_done`` is set in the cycle in which the copy
that a ``COMMIT`` started lands, which is also the cycle in which
``COMMIT`` reads 0 again. ``irq`` is high while any bit of ``IRQ_STATUS`` is
set together with its ``IRQ_ENABLE`` bit. Releases before 1.4 read 0 in bit
2 of both registers and 0x01 in bits 7 to 0 of ``ID``.

7 Partition ports
=================

The ports of ``prd_corr`` are listed in the table below. All of them lie on
the spine-facing edge and are registered inside the partition.

=====================  =====  =====  ====================================================================
Port                   Dir    Bits   Function
=====================  =====  =====  ====================================================================
``clk``                in     1      detector clock
``rst_n``              in     1      synchronized reset from the spine, active low
``smp_valid``          in     1      beat valid
``smp_ready``          out    1      high while 8 more beats and one more symbol start can be taken
``smp_data``           in     40     stream 0 at bits 19 to 0, stream 1 at bits 39 to 20
``smp_symbol``         in     4      as at the top
``smp_occasion``       in     2      as at the top
``smp_first``          in     1      as at the top
``smp_last``           in     1      as at the top
``bank_we``            in     1      write ``bank_wdata`` to ``bank_addr``, at most once in four cycles
``bank_addr``          in     8      bank word
``bank_wdata``         in     64     bank data
``cfg_enable``         in     1      detector enable
``cfg_epoch``          in     1      configuration epoch
``cfg_prach_occ``      in     2      occasion mask
``cfg_prach_roots``    in     1      two roots
``cfg_prach_start``    in     4      first preamble symbol
``cfg_prach_len``      in     4      preamble length
``cfg_root_base``      in     16     root 0 at 7 to 0, root 1 at 15 to 8
``cfg_prach_rot``      in     14     c_0 at 6 to 0, c_1 at 13 to 7
``cfg_pucch_en``       in     4      PRB slot enable
``cfg_pucch_fmt``      in     4      PRB slot format 1
``cfg_pucch_start``    in     16     4 bits a slot
``cfg_pucch_len``      in     16     4 bits a slot
``cfg_pucch_base``     in     32     8 bits a slot
``cfg_pucch_cover``    in     196    49 bits a slot, c_n at 7 n + 6 to 7 n
``cfg_pucch_hop``      in     56     4 bits a symbol
``cfg_busy``           out    2      bit e high while a symbol latched with epoch e is held, from the
                                     arrival of its first beat until its last metric word has left
``met_valid``          out    1      metric word valid
``met_ready``          in     1      metric word accepted
``met_data``           out    32     header or metric
``met_last``           out    1      last word of a batch
``scan_en``            in     1      scan shift enable
``scan_in``            in     20     chain inputs
``scan_out``           out    20     chain outputs
=====================  =====  =====  ====================================================================

The ``cfg_*`` inputs change only in a cycle in which a beat with
``smp_first`` reaches the partition, and the partition latches them with
that beat. ``cfg_busy`` is driven from a flip-flop, and its bit stays high
for 126 cycles after the symbol's buffer is released, which covers the
partition's metric pipeline and output queue while ``met_ready`` is high,
as the spine always drives it.

``smp_ready`` allows 8 beats in flight between the spine's decision and the
partition, and it is also low while two symbol starts wait in the partition.
A beat with ``smp_first`` may be sent only on a ``smp_ready`` sampled at
the second rising edge of ``clk`` after the edge at which the partition took
the previous beat with ``smp_first``, or at a later edge, so that at most one
symbol start is in flight. The ready sampled at the first edge was driven
before the partition knew of that start. The spine's ingress holds each
start for six cycles after the previous one, the return time of the ready.
Under this rule no start finds two records waiting (specification,
section 3.2).

The metric stream carries batches. The header word holds the kind in bits 31
to 30 (1 PRACH, 2 PUCCH), the epoch in bit 29, the occasion or PRB slot in
bits 28 to 27, the root in bit 26 and the symbol in bits 25 to 22. Bits 21 to
0 are 0. A PRACH batch then carries M of shifts 0 to 138 as s32, and a PUCCH
batch E, R and I of hypotheses 0 to 11.

8 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
given in the table below.

=======================================================  ==================================================================
Case                                                     Outcome
=======================================================  ==================================================================
bank write and bank read of one word                     the read gives the old or the new word, per pass
bank write to a word that a configuration in use reads   software must not do this while the active configuration reads the
                                                         word, nor the one before it until ``STATUS`` shows the active
                                                         epoch. The symbols that read it use old or new words (order free)
configuration write during a preamble                    shadow only, applied by ``COMMIT`` at a later slot start, every
                                                         symbol in flight is correlated and decided with its own epoch
configuration write while a copy is in flight            writes the shadow at once, the copy carries the committed image
``COMMIT`` while a new pending set waits                 the copy replaces the pending set, which stays new
slot start of a new set during a retirement              while the configuration before the active one retires, the slot
                                                         start waits in the spine's input FIFO, ``smp_ready`` falls once
                                                         the FIFO is full, and the set becomes active once the retirement
                                                         ends
copy landing in the cycle of an activation               becomes active at a later slot start
copy landing while a slot start goes to the partitions   becomes active with it if the configuration before the active one
                                                         has retired, and otherwise at the next slot start
``COMMIT`` or ``BANK_HI`` while ``clk`` is in reset      ends at once with ``apb_slverr``, nothing is sent and
                                                         ``BANK_ADDR`` is not incremented
``COMMIT`` or ``BANK_HI`` behind a copy or bank word     waits until the copy or word in flight ends, then starts
any access during ``apb_rst_n``                          not accepted, ``apb_ready`` low, an access whose setup phase
                                                         follows the reset is served normally
``BANK_ADDR`` or ``BANK_LO`` write behind a bank word    waits until the word in flight is acknowledged
bank word in flight when ``rst_n`` is asserted           ``BANK_HI`` ends with ``apb_slverr``, the word may be lost and
                                                         ``BANK_ADDR`` is not incremented. The bank keeps every other word
                                                         through ``rst_n``
``apb_rst_n`` while ``clk`` may capture the image        the image stays as it is during the reset, and is cleared and sent
                                                         once the reset has ended and the copy channel is idle
``rpt_ready`` low with the queue full                    the new report is dropped and counted, overflow raised
events during ``rst_n``                                  undelivered ``clk`` increments are lost, delivered ones stay
``rst_n`` while APB may take the event word              the word stays as loaded and no send starts during the reset, so
                                                         APB takes the whole word or none of it
events during ``apb_rst_n``                              the ``clk`` side keeps undelivered increments and delivers them
                                                         after the reset, nothing delivered is sent again
event with a W1C or ``DROPPED`` clearing write           the event wins, the bit stays set and ``DROPPED`` holds the new
                                                         increment
a ``COMMIT``'s copy landing (from release 1.4)           ``copy_done`` is set in the landing cycle, once a ``COMMIT``
image sent after ``apb_rst_n`` or again after ``rst_n``  nothing is set, so ``IRQ_STATUS`` reads 0 after every reset (from
                                                         release 1.4)
a ``COMMIT``'s copy cut off by ``rst_n``                 ``copy_done`` is set once, when the image lands after the reset
                                                         (from release 1.4)
``COMMIT`` that ends with ``apb_slverr``                 no copy, ``copy_done`` stays as it was (from release 1.4)
landing with a W1C write of ``IRQ_STATUS`` bit 2         the landing wins, ``copy_done`` stays set (from release 1.4)
``apb_rst_n`` while a ``COMMIT``'s image waits           the image waits no longer, the cleared image is sent and sets
                                                         nothing (from release 1.4)
=======================================================  ==================================================================
