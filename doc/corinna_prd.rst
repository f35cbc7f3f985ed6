===============================================
CORINNA-PRD PRACH and PUCCH sequence detector
===============================================

1 Design
========

CORINNA-PRD detects PRACH preambles and decides PUCCH formats 0 and 1 for
one 400 MHz FR2 uplink carrier at 120 kHz subcarrier spacing. Eight receive
streams (two polarizations of four panels) of frequency-domain samples enter
from the FFT block as 10-bit I/Q. Four copies of the correlator partition
``prd_corr`` correlate two streams each. The top level ``corinna_prd`` is a
vertical spine that fans the samples out, sums the four metric streams,
estimates the noise floor, picks peaks, decides PUCCH and reports. The spine
also carries the front end's 512-bit PUSCH bus from the north edge to the
south edge in exactly four cycles.

The design is built in ASAP7 at 1.35 GHz. The two levels are listed in the
table below.

=========  =============  =======================================  ======================  ==========================================
Level      Module         Instances                                Cells (estimate)        Macros
=========  =============  =======================================  ======================  ==========================================
partition  ``prd_corr``   ``u_corr_nw``, ``u_corr_sw`` (R0),       70,000 each             5 x ``fakeram_256x64``,
                          ``u_corr_ne``, ``u_corr_se`` (MY)                                5 x ``fakeram_256x128``
top        corinna_prd    one                                      30,000 own              the four partitions
=========  =============  =======================================  ======================  ==========================================

Streams 0 and 1 go to ``u_corr_nw``, 2 and 3 to ``u_corr_sw``, 4 and 5 to
``u_corr_ne``, 6 and 7 to ``u_corr_se``. Ports, registers and word formats
are given in the interface specification (CORINNA-PRD interface, sections 2
to 6). This document gives the function, the number formats, the schedule,
the memories, the clocking and the floorplan.

2 Clocks, resets and modes
==========================

2.1 Clocks and modes
--------------------

The design has two clocks, which are listed in the table below.

=============  ===========  ==========================  ===============  ====================================
Clock          Port         Functional mode ``func``    Shift ``shift``  Domain
=============  ===========  ==========================  ===============  ====================================
``clk``        ``clk``      740.7 ps (1.35 GHz)         10 ns            detector, spine, PUSCH stations
``apb_clk``    ``apb_clk``  10 ns, asynchronous         10 ns            APB register file and shadow copy
=============  ===========  ==========================  ===============  ====================================

Both modes are timed at SS (0.63 V, 100 C) and FF with 25 ps setup and 8 ps
hold uncertainty and 5% on-chip variation. Scan is full scan with chains of
at most 600 flip-flops. ``clk`` and ``apb_clk`` flip-flops are on separate
chains. Clock gates are ASAP7 ICG cells behind the wrapper
``prd_clock_gate``, with the test enable tied to ``scan_en``.

2.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``apb_rst_n`` the ``apb_clk`` domain.
Both are active low and asynchronous at the pins. Each is synchronized in its
own domain by two flip-flops (wrapper ``prd_sync``) and is then a synchronous
reset, because ASAP7 scan flip-flops have no asynchronous reset. The
synchronized ``rst_n`` passes through two spine stations to each partition,
which registers it once more. The top's own ``clk`` logic is released four
cycles after the partitions, so every partition is out of reset before the
spine sends it a beat or a bank word.

The PUSCH stations have no reset and keep passing the front end's data while
``rst_n`` is asserted. Each reset is also passed to the other domain through
a ``prd_sync`` so that a reset of one side returns the other side's half of
every handshake to idle.

The minimum length of each reset is given in the table below. The ``rst_n``
figure covers the synchronizer (2), the stations and partition register (3),
the top's release delay (4) and the four PUSCH stations, and is rounded up so
that the ``apb_clk`` side also sees it for at least three of its cycles.

==============  ====================  ========================  ===============================================
Reset           Minimum in ``clk``    Minimum in ``apb_clk``    Reason
==============  ====================  ========================  ===============================================
``rst_n``       64 cycles             6 cycles                  local pipeline, PUSCH flush, seen by APB side
``apb_rst_n``   16 cycles             6 cycles                  local synchronizer, seen by the ``clk`` side
==============  ====================  ========================  ===============================================

The effect of each reset alone is given in the table below. No port accepts
a transfer while the logic behind it is in reset.

==================  ===========================================================  ===============================================================
Port or state       ``rst_n`` alone                                              ``apb_rst_n`` alone
==================  ===========================================================  ===============================================================
``smp_ready``       low until the ``clk`` side has left reset                    unchanged
``rpt_valid``       low, queued reports are lost                                 unchanged
``pusch_out_*``     keeps passing ``pusch_in_*`` with four cycles of latency     unchanged
APB                 local registers work, an access that needs ``clk``           ``apb_ready`` low, registers return to their reset values
                    ends at once with ``apb_slverr``
configuration       active copy cleared (detector disabled), the committed       shadow reset, committed image cleared once the reset has ended
                    image is copied again after reset and applied at the next    and sent (detector disabled in it), active copy kept until
                    slot start                                                   that image becomes active at a slot start
events              undelivered ``clk`` increments lost, delivered ones kept     ``clk`` side keeps its undelivered increments and sends them
detector            all partial metrics lost, every occasion and PUCCH           runs on with its active configuration until the cleared image
                    resource waits for its first symbol                          becomes active
==================  ===========================================================  ===============================================================

2.3 Crossings
-------------

The only crossings are between ``apb_clk`` and ``clk`` in the top.
Configuration is written to ``apb_clk`` shadow registers. ``COMMIT`` loads
them into the committed image, which is copied to ``clk`` by a four-phase
request and acknowledge handshake while it is held stable. Sequence-bank
words and the event and status word back to ``apb_clk`` use the same
handshake. The sending side raises ``req`` only after its data register is
loaded, and loads that register again only after ``ack`` has fallen.

Data registers of a crossing are not reset, only ``req`` and ``ack`` are,
and none is loaded while its own side is in reset. The event word is
loaded only outside the ``clk`` side's reset, the committed image is
cleared after ``apb_rst_n`` only once that reset has ended and the copy
channel is idle, and a bank word is loaded only by a ``BANK_HI`` outside
reset. The receiving side learns of a reset of the sending side only
through a synchronizer as deep as the one of ``req``, so it may still
capture the data after ``req`` has fallen, and the data stays as loaded
until then. Events cross as increments since the last
acknowledged delivery, so a reset of either side neither repeats nor loses
a delivered event. Every crossing and both raw reset inputs are bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period with
``set_false_path -hold``.

3 Data flow
===========

3.1 Symbols and the sample link
-------------------------------

A normal-CP symbol lasts 8.919 us, or 12,041 cycles at 1.35 GHz. The FFT
block sends only the detector's subcarriers, one beat a cycle at most, with
20 bits for each of the eight streams (I in the upper ten bits). A symbol's
first beat has ``smp_first`` set and its last beat ``smp_last``. In between it
sends its groups in the order below, each group present only where the FFT
block's own configuration carries it.

#. PRACH occasion 0 (``smp_occasion`` = 0), 139 beats, subcarrier k = 0 to 138.
#. PRACH occasion 1 (``smp_occasion`` = 1), 139 beats.
#. Each PUCCH PRB slot in slot order (``smp_occasion`` = 2), 12 beats each,
   subcarrier k = 0 to 11.

A group's kind is taken from ``smp_occasion`` at its first beat and its size
follows from the kind. The n-th PUCCH group of a symbol belongs to the n-th
enabled PRB slot, and PUCCH groups beyond the enabled slots are dropped.
Beats with ``smp_occasion`` = 3 are accepted and dropped, belong to no group
and are not counted in one. A symbol is complete at its ``smp_last`` beat.
An occasion or PRB slot that the detector correlates but whose group the
symbol lacks is skipped for that symbol and disarmed. ``smp_symbol`` is the
symbol index in the slot (0 to 13) and is the same on every beat of a symbol.
With 4 to 6 lanes the group of occasion 1 is stored but not correlated.

The FFT windows are on the normal-CP grid. A short PRACH preamble repeats its
sequence every 8.333 us after a single CP, so the window of preamble symbol p
(position p from the preamble's first symbol) starts p x 0.586 us later in the
repetition. Subcarrier k of that symbol is then rotated by
exp(+j 2 pi k p 0.0703). The rotation also depends on where the
occasion lies in the carrier, because the phase ramp counts from the FFT's
centre subcarrier, not from the group's first subcarrier. Sample ingest
removes it by multiplying PRACH subcarrier k of position p of occasion o by
exp(-j 2 pi q / 128) with q = (9 k p + c_o p) mod 128, where 9/128 = 0.0703125
is the offset in turns of a repetition and c_o = (9 K_o) mod 128 is configured
for each occasion from the index K_o of its first subcarrier from the centre.

After a reset, or after a symbol that ended early (a new ``smp_first``
before its ``smp_last``), sample ingest discards beats until the next
``smp_first``. A beat with ``smp_first`` always starts a new symbol, and beats
after ``smp_last`` and before the next ``smp_first`` are dropped. A symbol
that ends early is not correlated, and every occasion and PUCCH resource
waits for its next first symbol.

3.2 Configuration in time
-------------------------

The ``clk`` side holds a pending and an active configuration. A copy from the
APB side lands in the pending set and marks it new. A new pending set becomes
active with the first beat of a symbol whose ``smp_symbol`` is 0, once at
least four symbols have started since the previous activation. The symbol
whose first beat is being decided counts among the four, so after a slot of
four symbols (0 to 3) the next symbol 0 can activate. Otherwise the set stays
pending and waits for a later slot start, as does a copy that lands in the
same cycle as such a beat. Each activation toggles the one-bit configuration
epoch, which is 0 after reset, so the first slot after the copy that follows
a reset runs with epoch 1.

A slot start that would activate a new set waits at the head of the spine's
input FIFO until the configuration before the active one has retired (see
below), and then activates the set. The FFT block sees ``smp_ready`` fall
once the FIFO is full. A copy that lands while such a beat is on its way
from the FIFO to the partitions activates with it only if that
configuration has retired, and otherwise waits for the next slot start. The
hold is met only when short symbols bring a slot start close behind the
previous activation, and never by the sustained workload.

The partitions latch their ``cfg_*`` inputs with the first beat of every
symbol and carry that copy with the symbol's buffer, its passes and its
metrics. The metric stream's batch header returns the epoch, and the spine
decides the batch with the snapshot of that epoch. The spine keeps two
snapshots, one for each epoch, and an activation rewrites the snapshot of
the configuration before the active one.

At an activation the configuration that was active until then starts to
retire. A partition drives ``cfg_busy[e]`` high while it holds a symbol
latched with epoch e, from the arrival of the symbol's first beat, through
its wait as a record, its symbol buffer, its correlation and its bank reads,
until its last metric word has left on the metric stream. A configuration
has retired once no partition has shown its epoch busy for 64 consecutive
cycles and the decision sequencer is idle with an empty job queue. The 64
cycles cover the metric stations, the join, and the PRACH peak and PUCCH
stages up to the decision queue. Because the next activation waits for the
retirement, a snapshot is rewritten only after every batch of its epoch has
been decided, in every order and rate of symbols that the sample link
allows.

``STATUS`` bit 4 shows that a new pending set waits and clears at the
activation. Bit 5 shows the epoch of the active configuration, but turns to
a new epoch only once the configuration before it has retired, which is also
the condition for the next activation. Once ``STATUS`` shows the new
epoch, no symbol of the old configuration remains in the detector, and
software may rewrite at once the bank words that only the old configuration
reads.

Each partition keeps the latched copy of a symbol, its record, from the
cycle in which the symbol's first beat enters the partition's input FIFO until
the symbol starts in a symbol buffer, and it keeps two such records. The
rule that bounds the waiting starts is as follows. A partition holds its
``smp_ready`` low while two starts wait, and the spine sends a beat with
``smp_first`` into the partitions only once the partitions' ready that
follows the previous beat with ``smp_first`` has come back, six cycles after
it. At most one start is then in flight towards a partition, so no more than
two starts ever wait and every start is judged with its own record in every
order of symbols that the sample link allows. The worst case is a run of
one-beat symbols while both symbol buffers are busy: two of them wait in each
partition and the rest wait in the spine's input FIFO and at the FFT block,
whose ``smp_ready`` falls. Such a run leaves the spine at one symbol in seven
cycles at most, which bounds nothing else, since each symbol also takes a
symbol buffer for its correlation.

Without an active enable the partitions accept and drop beats. After either
reset the detector is enabled only by a full copy that has become active.

3.3 Preambles
-------------

The PRACH configuration gives the first symbol ``start`` and the preamble
length ``len`` in symbols. Preambles follow one another from ``start``.
Symbol l with l >= ``start`` has position p = (l - ``start``) mod ``len``
within preamble n = (l - ``start``) div ``len``, and is used only while
(n + 1) x ``len`` + ``start`` <= 14. Position 0 is the first symbol and
position ``len`` - 1 the last. An occasion that is not yet armed ignores every
symbol but a first one, which arms it. Its last symbol, reset, a disable and
an early-ended symbol disarm it. Each symbol takes its position from its own
``smp_symbol``, so these rules and the combiner's rule for P (section 3.6)
give the outcome when the FFT block skips or repeats a symbol.

A PUCCH PRB slot has one resource in every slot, from its start symbol for
its length. A resource with start + length > 14 never reaches its last
symbol and is never reported. Resources arm like occasions.

3.4 Correlation
---------------

The sequence bank holds roots of 139 samples (35 words) and PUCCH base
sequences of 12 samples (3 words), each sample a signed 8-bit I/Q pair x[k].
For each symbol each partition correlates, in this order, occasion 0 root 0,
occasion 0 root 1, occasion 1 root 0, occasion 1 root 1 (those configured and
armed or first), then each active PUCCH PRB slot 0 to 3.

A lane tests one shift v. For PRACH its product for subcarrier k is

    p[k] = z[k] x w139[(k v) mod 139],   z[k] = y[k] x conj(x[k])

where y is the rotated sample and w_N[m] = exp(+j 2 pi m / N). A user whose
signal is y[k] = a x[k] exp(-j 2 pi k d / 139) therefore peaks at v = d.
``z`` is formed once for each stream in the reference fan-out and registered
and duplicated for the lanes. With ``LANES`` = L lanes a stream, pass q of a
root tests v = q L + i in lane i, for q = 0 to P - 1 with P = ceil(139 / L).
Lanes whose v is 139 or more are computed and stored but never reported.

The 139 subcarriers form four segments of 35, 35, 35 and 34 (k = 0 to 34, 35
to 69, 70 to 104, 105 to 138). A lane keeps one coherent sum for each segment
and hands it to the segment combiner at the segment's end.

In PUCCH mode the lanes use the 12-point table. A user with cyclic shift u
sends y[k] = a x[k] exp(+j 2 pi k u / 12), as the base sequence is shifted in
NR. Hypothesis m (0 to 11) of a PRB in symbol l is tested at shift
u = (m + h[l]) mod 12, where h[l] is the configured cyclic-shift hopping
offset of symbol l, so that a stored hypothesis keeps its meaning from symbol
to symbol. The product is p[k] = z[k] x w12[(-k u) mod 12], and each
hypothesis forms one sum over the 12 subcarriers. Pass q tests m = q L + i,
with Q = ceil(12 / L) passes. Lanes with m of 12 or more are computed and
stored in the previous-symbol store but never written to the metric store or
sent.

3.5 Cycle budget
----------------

A PRACH pass takes 139 cycles and a PUCCH pass 12. Passes overlap, so no
more than four lane cycles are lost between two passes. The sustained workload
is two occasions with two roots on every stream and four PUCCH PRBs. From 4
to 6 lanes only occasion 0 is served. The budget against the symbol's 12,041
cycles is given in the table below.

=====  =====  ===========  ==========  ================  ===============
L      P      Occasions    PRACH       PUCCH (4 PRBs)    Total cycles
=====  =====  ===========  ==========  ================  ===============
4      35     1            10,010      192               10,202
5      28     1            8,008       192               8,200
6      24     1            6,864       128               6,992
7      20     2            11,440      128               11,568
8      18     2            10,296      128               10,424
9      16     2            9,152       128               9,280
=====  =====  ===========  ==========  ================  ===============

PRACH is occasions x 2 roots x P x (139 + 4) cycles and PUCCH is
4 x Q x (12 + 4). Ingest of the next symbol overlaps correlation of the
current one, because each stream has two symbol buffers.

3.6 Segment combiner
--------------------

Each stream has a combiner beside its previous-symbol store. For every sum C
of a segment (PRACH) or hypothesis (PUCCH) it reads the value P that the
same entry stored in the previous symbol and forms::

    e = |C|^2,   x = C x conj(P)

then writes C back for the next symbol. P is the value stored by the last
symbol that ran the occasion or resource. In the first symbol of a preamble
or resource P is not read and x is 0. The combiner takes two sums a cycle.

3.7 Metric accumulator
----------------------

For PRACH the accumulator adds t = e + Re(x) over the four segments and the
two streams into T for each shift, and keeps the running metric M of each
shift in the metric store. The first symbol writes M = T, a middle symbol
writes M + T, and the last symbol sends M + T on the metric stream in pass
order instead of writing it back. A one-symbol preamble sends T.

For PUCCH each hypothesis keeps three values, the energy E and the real and
imaginary parts R and I of the phase-difference sum. Every symbol adds e of
both streams to E. For format 1, data symbol n (position 2 n + 1 within
the resource) adds x of both streams, rotated by exp(-j 2 pi c_n / 128), to
(R, I), where c_n is the configured cover difference of that data symbol, the
phase of its orthogonal cover less that of the DMRS symbol before it. A
128-point grid holds every difference of the NR covers to within 1.4
degrees. DMRS symbols (even
positions) add nothing to (R, I). Format 0 leaves R and I at 0. At the
resource's last symbol E, R and I of hypotheses 0 to 11 go out in that order,
three words each.

A batch on the metric stream is a header word and then the 139 metrics of
one PRACH root, or the 36 words of one PUCCH PRB. ``met_last`` marks the last
word of a batch.

3.8 Spine
---------

The metric join registers the four partitions' streams, which run in lock
step, and adds them word by word to 34-bit sums. It always accepts metrics,
so a stall on the report link never reaches the partitions or the sample
link. A header that differs between partitions, or valid bits that disagree,
raise the join error event and the batch is dropped.

For PRACH, noise and peak keep, for each occasion, the sum S of all its
metrics and the largest metric of each zone. NR's preamble with cyclic shift
z x ``ncs`` is its root advanced by that many samples, so a user of zone z
with timing advance d peaks at shift v = (d - z x ``ncs``) mod 139. Zone 0
therefore holds shifts 0 to ``ncs`` - 1, and for v >= ``ncs`` the zone is
z = (139 - v + ``ncs`` - 1) div ``ncs`` with timing advance
d = v + z x ``ncs`` - 139. A shift whose zone is ``zones`` or more belongs to
no zone. ``zones`` x ``ncs`` must not exceed 139, and ``zones`` is at most
64 with one root and 32 with two, so that the preamble index fits six bits. Only a local
maximum enters a zone's peak. Metric m[v] is a local maximum when
m[v] > m[v-1] and m[v] >= m[v+1], with the neighbours of the same root taken
cyclically (shift 138 is next to shift 0). Of equal peaks in a zone the
one with the lower timing advance is kept. Once the occasion's last batch has arrived, with N = 139
x roots metrics, each zone with a peak m is detected when

    16 x N x m > ``prach_thr`` x S

in signed arithmetic, so ``prach_thr`` is the threshold multiple of the mean
in sixteenths. Detections are reported in preamble order with the preamble
index r x ``zones`` + z, the timing advance d and the metric.

An absolute floor stands beside the relative rule. At very low input levels
most truncated metrics are 0 and S is small, so a single small peak can meet
the relative rule. When ``prach_min`` is not 0, a zone is detected only when
also

    m >= ``prach_min`` x 2^12

with m the signed 34-bit spine sum, so a negative peak never meets a floor.
With ``prach_min`` at 0 the floor does not apply. The floor is a
configuration field like ``prach_thr``, so it becomes active at a slot start
and each batch is decided with the floor of its own epoch. The floor came
in release 1.2 as an ECO on the routed top of release 1.1, whose decisions
it keeps with ``prach_min`` at 0, and it is part of the RTL from release 1.3
on.

For a PUCCH format 0 PRB with first shift m0, the used hypotheses are
m0 + j x 6 (one bit, j = 0 or 1) or m0 + j x 3 (two bits, j = 0 to 3),
modulo 12. The winner is the used hypothesis with the largest E (the lowest
j of equals). With F the sum of E over the n unused hypotheses it is detected
when 16 x n x E > ``pucch0_thr`` x F, and the report carries j. Otherwise the
report is DTX.

For format 1 the hypothesis is m0, F is the sum of E over the other 11
hypotheses, and DTX is reported unless 16 x 11 x E > ``pucch1_thr`` x F.
With BPSK the bit is 1 when R + I < 0, because the modulation symbol is
(1 - 2b)(1 + j)/sqrt(2). With QPSK bit 0 is 1 when R < 0 and bit 1 is 1 when
I < 0.

A batch dropped for a join error leaves its occasion or PRB slot undecided
for that preamble or resource. The report queue holds 16 reports. A report that finds it full is dropped,
the drop count rises, and the overflow event is raised. Each event sets its
bit of ``IRQ_STATUS``, which raises ``irq`` when enabled and clears where 1
is written, and its bit of ``STATUS`` (bit 2 for a join error, bit 3 for an
overflow). The ``STATUS`` bits stay set until ``apb_rst_n``, through
``rst_n`` and through writes of ``IRQ_STATUS``. Every decided PUCCH
resource gives one report, DTX included.

``IRQ_STATUS`` bit 2 (``copy_done``) tells software
that the copy that a ``COMMIT`` started has landed, so it need not poll
``COMMIT``. The bit is set in the landing cycle, in which the synchronized
acknowledge clears ``cfg_req`` and ``COMMIT`` reads 0 again. A flop that
the image load sets, and that the landing and ``apb_rst_n`` clear, marks a
``COMMIT``'s image as waiting, and only a landing while it is set sets the
bit. The copies that the register file sends by itself (the cleared image
after ``apb_rst_n``, and the committed image again after each ``rst_n``)
therefore set nothing, and ``IRQ_STATUS`` reads 0 after every reset. A
``COMMIT`` whose copy ``rst_n`` cuts off still waits, and sets the bit once
when its image lands after the reset. A ``COMMIT`` that ends with
``apb_slverr`` loads no image and sets nothing. Otherwise the bit behaves
as bits 0 and 1 do, and ``irq`` is the OR of the three status bits, each
ANDed with its enable. ``ID`` bits 7 to 0 give the revision, 0x02, which
tells a driver that bit 2 is there (0x01 had no bit 2).

4 Number formats
================

Every stage truncates by an arithmetic right shift (rounding toward minus
infinity) unless saturation is named. The formats are given in the table
below. sN is a signed N-bit integer.

==========================  ========  ================================================================
Value                       Format    Computation
==========================  ========  ================================================================
sample y (I, Q)             s10       from the sample link
root or base x (I, Q)       s8        from the bank, -127 to 127 written by software
rotation r (cos, sin)       s11       round(512 cos(2 pi q / 128)), round(512 sin(2 pi q / 128))
rotated sample y'           s10       sat10((yI rc + yQ rs) >>> 9), sat10((yQ rc - yI rs) >>> 9)
despread z                  s12       (yI xI + yQ xQ) >>> 7, (yQ xI - yI xQ) >>> 7
twiddle w (cos, sin)        s11       round(512 cos(2 pi m / N)), round(512 sin(2 pi m / N)), N = 139, 12
product p                   s13       (zI wI - zQ wQ) >>> 9, (zI wQ + zQ wI) >>> 9
segment sum S               s19       sum of p over the segment
stored sum C                s12       sat12(S >>> 5)
energy e                    u24       CI^2 + CQ^2
cross x                     s25       CI PI + CQ PQ, CQ PI - CI PQ
PRACH term t                s26       e + Re(x)
PRACH metric M, E, R, I     s32       sums over segments, streams and symbols, two's complement
spine sum                   s34       sum of the four partitions
==========================  ========  ================================================================

The rotation index is q = (9 k p + c_o p) mod 128. The cover rotation of a
data symbol uses the same 128-point table r with index c_n and maps (xR, xI),
the sum of both streams' x, to ((xR rc + xI rs) >>> 9, (xI rc - xR rs) >>> 9)
before it is added to (R, I). The bounds of
section 3.5 and of M hold for ``len`` up to 14.

5 Memories
==========

5.1 Macros
----------

Each partition holds the ten macros in the table below. Each stands behind a
wrapper (``prd_sram_256x64``, ``prd_sram_256x128``) whose read data is
registered in a flip-flop next to the macro before any logic, because the
access takes 218 ps at SS. The macros have no write mask, so every word is
written whole.

===================  =====  ===================================  ====================================================
Macro                Count  Use                                  Organisation
===================  =====  ===================================  ====================================================
``fakeram_256x64``   4      symbol buffers, two a stream         three 20-bit samples a word, 768 samples a buffer
``fakeram_256x64``   1      sequence bank                        four 16-bit samples a word
``fakeram_256x128``  4      previous-symbol sums, two a stream   one 256-word by 256-bit store a stream
``fakeram_256x128``  1      running metrics                      four 32-bit values a word
===================  =====  ===================================  ====================================================

5.2 Symbol buffer
-----------------

Sample j of a word sits at bits 20 j + 19 to 20 j (I in the upper ten bits),
for j = 0 to 2, and bits 63 to 60 are 0. Occasion 0 starts at word 0,
occasion 1 at word 47 and PUCCH PRB slot s at word 94 + 4 s. Subcarrier k of
a group is sample k mod 3 of word base + k div 3. A buffer is written at one
sample a cycle (one word every three cycles and at the group's end) and read
at one word every three cycles.

5.3 Sequence bank
-----------------

Sample j of a word sits at bits 16 j + 15 to 16 j (I in the upper eight bits),
for j = 0 to 3. A root starting at word b holds x[k] in word b + k div 4,
sample k mod 4, with sample 3 of word b + 34 unused. A base sequence starting
at word b holds its 12 samples in words b to b + 2. Word addresses wrap
from 255 to 0, so a root or base sequence may run past word 255. The bank is
read at one word every four cycles. A ``bank_we`` word is written within
four cycles, so ``bank_*`` needs no ready, and the spine sends at most one
word every four cycles. Software writes a root only into words that the
active configuration does not use, nor the configuration before it until
``STATUS`` shows the active epoch (section 3.2). A write into a word that is
being read in the same symbol gives that symbol either the old or the new
word for each of its passes.

5.4 Previous-symbol store
-------------------------

The two 256x128 macros of a stream form one 256-bit word (the first macro
holds bits 127 to 0). A word holds ten 24-bit entries (bits 24 j + 23 to 24 j
for j = 0 to 9, CI in the upper twelve bits) and bits 255 to 240 are 0.
Entries are stored in processing order. Group (o, r) starts at word
(2 o + r) x W, with W = ceil(4 L P / 10), and holds, for each pass, segment 0
of lanes 0 to L - 1, then segments 1, 2 and 3. PUCCH PRB slot s starts at word
G + s x ceil(L Q / 10), where G is 4 W for 7 to 9 lanes and 2 W for 4 to 6
lanes, and holds one entry for each lane of each pass. A group's last word
is written with zeros in its unused entries. At 8 lanes W is 58 and 240 words
are used.

5.5 Metric store
----------------

A word holds four 32-bit values (value j at bits 32 j + 31 to 32 j). PRACH
group (o, r), pass q, lanes 4 h to 4 h + 3 are at word
((2 o + r) P + q) x ceil(L / 4) + h. PUCCH PRB slot s, hypothesis m is at word
192 + 12 s + m and holds E, R and I as values 0, 1 and 2. At 8 lanes 144
words hold PRACH.

6 Sizing
========

``LANES`` is the partition's parameter for lanes a stream, planned 8 and
accepted from 4 to 9, and is never overridden at instantiation. Cells are
counted at the first synthesis, and ``LANES`` is then set so that four
partitions and the top come nearest 310,000 placed cells, counting the buffers
that the trial placement adds and an allowance for hold buffers on the SRAM
inputs. The first synthesis gave about 3,100 cells a lane and 52,000 for the
rest of the partition, so four partitions and the top come nearest 310,000
placed cells at 4 lanes (308,600 with a hold allowance of 10,000), and
``LANES`` is 4. The detector then serves PRACH occasion 0 and the four PUCCH
PRBs in 10,202 of the 12,041 cycles of a symbol. The sustained workload prints ``FIGURE symbol_cycles N``, the most
cycles between the starts of two symbols when the sample link is offered
symbols back to back, and N must not exceed 12,041.

7 Floorplan and clocking
========================

7.1 Outline
-----------

The outline below is fixed. Each partition
is 188 um wide and 183.6 um high (34,517 um2, aspect 1.02), which gives 62%
utilization, and the die that follows is 436 um wide and 379.2 um high
(165,331 um2). The ten macros of a partition take 10,534 um2, so 62%
utilization leaves 10,867 um2 for cells and taps. The placed partition of
run r3 takes 10,522 um2 of them (61.0%), which leaves about 345 um2 in hand.
The west pair is placed in R0 and the east pair mirrored about the spine
(MY). The sizes follow from the table below.

==============================  ==========================================
Dimension                       Derivation
==============================  ==========================================
partition area 34,517 um2       (10,534 + 10,867) um2 / 0.62
partition width 188 um          4 macro columns x 16.72 + 4 x 10 um channels + 81 um of lanes
partition height 183.6 um       4 x 42 um of symbol buffers + 15.6 um of rows, aspect 1.02
die width 436 um                2 x 188 + 60 um spine
die height 379.2 um             2 x 183.6 + 12 um channel
==============================  ==========================================

The partition height is 85 steps of the 2.16 um macro grid, so it holds
whole 0.27 um rows and the macro stack sits on the grid at 8.64 um. With the
channel the north pair stands at 195.6 um, a whole number of 0.048 um M4
tracks, so the partition pins of all four instances lie on the top's M4
tracks in R0 and MY alike.

7.2 Partition
-------------

The ten macros stand in four columns against the far edge (west in R0) with
their pin edges facing the spine. From the far edge they are stream 0's
previous-symbol store (two 256x128), stream 1's previous-symbol store (two
256x128), the metric store and the sequence bank, and the four symbol buffers
nearest the lanes. The 10 um channel east of each column holds that column's
memory logic. Macros block M1 to M4, so only M6 crosses a column. Pins lie on
the spine-facing edge, north to south: samples, sequence bank, configuration,
``cfg_busy``, clock and reset at the middle, metric stream, scan.

The partition routes signals on M2 to M6 and reaches the cells' M1 pins by
vias, because a wire on M1 across a pin would leave that pin's V0 under a
crossing of M1. Its grid is M1 and M2 rails with M5 and M6 straps, also over
the macros, and its supply pins are on M6.

7.3 Top
-------

The PUSCH bus runs on M7 in two 256-bit halves along the spine's outer
columns, with stations at one third and two thirds of the height. The centre
column holds the sample stations, the metric join and noise and peak. The top
routes signals on M2 to M7 and builds its grid on M7, M8 and M9, fed at
modelled bumps on the M9 straps at a 50 um pitch for each rail.

The static IR drop of 3% is shared as 0.75% in the partition and 2.25% in the
top. SRAM power is taken as 1.2 mW for a 256x64 macro and 2.0 mW for a
256x128 macro.

The clock enters at the north edge on the spine's centre line and runs to
the die centre, then to the four partition clock pins at the middles of the
spine-facing edges. The top tree is balanced against each partition's
insertion delay, and SRAM clock pins hang on the register tree. The slew
at every pin of both levels' clock trees is held to 80 ps, about 11% of
the clk period, and the top's tree buffers its trunk wires every 60 um to
meet it.

7.4 Power
---------

Both levels run from one 0.7 V supply. The static drop is judged at the
typical corner with the power of the sustained workload, and the 3%
allowance is shared between the levels as given in the table below. The
top takes each partition at the 100 mW that its sign-off configuration
states.

=========  ===========  =========  =====================================================
Level      Allowance    At 0.7 V   Power that the drop is judged with
=========  ===========  =========  =====================================================
partition  0.75%        5.25 mV    its own sign-off estimate, with 16 mW in the ten SRAMs
top        2.25%        15.75 mV   the spine's own sign-off estimate and 100 mW in each
                                   partition
=========  ===========  =========  =====================================================

7.4.1 Partition grid
~~~~~~~~~~~~~~~~~~~~

The partition's grid is listed in the table below. Straps come in pairs, VSS
first and VDD one width and one space to its right or above it. Positions
are strap centres from the die origin. The M6 straps are the supply pins,
34 for each net, and the M5 straps also reach the SRAMs' M4 pins.

=====  ===================  ==========  ==========  ==========  ========================
Layer  Shapes               Width (um)  Space (um)  Pitch (um)  First VSS centre (um)
=====  ===================  ==========  ==========  ==========  ========================
M1     follow-pin rails     0.018                   0.27        0
M2     follow-pin rails     0.018                   0.27        0
M5     straps               0.120       0.072       5.4         0.354
M5     row-end pairs        0.120       0.072                   0.3 um in from a row end
M6     straps and pins      0.288       0.096       5.4         0.513
=====  ===================  ==========  ==========  ==========  ========================

The drop of the partition lies in its rails. M1 and M2 in parallel have
27.9 ohm/um (1.268 and 0.832 ohm/sq at 0.018 um). In the middle of a row no cell is more than
2.7 um from a strap, but a row that ends at a macro or at the core edge is
fed from one side only. With the regular straps alone the last cells of
such rows lay 4.1 um to 5.1 um from the first strap. The clock root buffer
(BUFx16f, 31.5 uW, 45 uA) sat 4.2 um from it at the start of the lane rows
and lost 5.3 mV on the rail, which is the whole allowance.

Each row end that lies more than 1.35 um (a quarter of the pitch) from a
regular strap is therefore given a pair of its own, 0.3 um in from the end.
No rail then runs more than 1.35 um past its last strap, which holds the
same buffer to 1.7 mV on the rail. The pairs follow the rows, so the grid
needs no change when the macros move. In the present floorplan eleven pairs
are added: at the starts of the rows east of the four macro columns, at the
ends of the channel rows and of the rows between stacked macros, and at the
core's east edge. They take 3% of the M5 tracks.

7.4.2 Top grid
~~~~~~~~~~~~~~

The top's grid is listed in the table below, in the same form. M5 and M6
cover the spine and the channel only. M7, M8 and M9 cover the whole die,
and M9 holds the supply pins.

=====  ===================  ==========  ==========  ==========  ========================
Layer  Shapes               Width (um)  Space (um)  Pitch (um)  First VSS centre (um)
=====  ===================  ==========  ==========  ==========  ========================
M1     follow-pin rails     0.018                   0.27        0
M2     follow-pin rails     0.018                   0.27        0
M3     edge-rail ties       0.018       0.054       9.324       190.008, seven pairs
M5     straps               0.120       0.072       5.4         0.354
M5     row-end pairs        0.120       0.072                   0.3 um in from a row end
M6     straps               0.288       0.096       5.4         0.513
M7     straps               0.544       0.072       5.4         1.906
M8     straps               2.000       3.000       10.0        9.600
M9     straps and pins      2.000       1.000       25.0        15.000
=====  ===================  ==========  ==========  ==========  ========================

Cuts between M6 and M7 are spread to a 0.078 um pitch and cuts between M8
and M9 to 0.114 um, as the ASAP7 rules require. The partitions connect to
M7 over their M6 pins.

The analysis takes each partition as a block that draws 100 mW (143 mA)
and feeds it at the middle of each of its pin straps, 4.2 mA at each of 34
points for each net. These points lie on one line in every instance, at
x = 94.014 um in R0 and at x = 341.986 um in MY, so the top must carry
143 mA straight up from each line. The M7 pairs at 5.4 um with a 0.072 um space put a strap of each net within 0.5 um of both
lines, because the lines lie 45.92 steps apart. M9 may be at most 2 um wide,
so it runs in 2 um pairs at 25 um, which puts a VDD strap within 1.02 um of
both lines and a VSS strap within 4.02 um. Each bump column lies on every
other strap of its net. M8 runs at 10 um with the two nets 5 um apart, so
that every bump lands on a crossing of its M9 strap with an M8 strap of its
own net.

The north and south signal pins on M3, M5 and M7 keep the M5 straps off the
spine's outermost rails (y = 0 and y = 379.08 um), which are VSS. The M3
pairs tie each of these rails to the VSS rail 0.54 um inside it, so that no
part of an edge rail lies more than half a tie pitch from a feed.

7.4.3 Bumps
~~~~~~~~~~~

The supplies are fed at bumps at a 50 um pitch for each rail. The VDD and
VSS columns lie 3 um apart on neighbouring M9 straps, the rows of the two
nets alternate every 25 um, and each bump is taken as one feed point where
its M9 strap crosses an M8 strap of its own net. The array is given in the table below.

=====  ======================  ======================  =====
Net    Column x (um)           Row y (um)              Bumps
=====  ======================  ======================  =====
VDD    43 + 50 i, i = 0-7      14.6 + 50 j, j = 0-7    64
VSS    40 + 50 i, i = 0-7      39.6 + 50 j, j = 0-6    56
=====  ======================  ======================  =====

The chip's bump array must match these positions, or the top's drop must be
judged again with the real ones.

7.4.4 Results
~~~~~~~~~~~~~

The drops of the former grids, of the grids of run g1 and of the present
grids (runs r6 and c1 of the run table) are given in the table below, each
at the worst instance of its net. Run g1's top had M9 pairs of 4.8 um,
which break the 2 um maximum width of M9, and run r2 split them into 2 um
pairs at 25 um. Runs r6 and c1 load each partition at 100 mW, above the
96.6 mW of the partition's own run c1.

=========  ====  ====================  ====================  ====================  ====================
Level      Net   Former grid           Run g1                Run r6                Run c1
=========  ====  ====================  ====================  ====================  ====================
partition  VDD   0.94% (6.60 mV)       0.37% (2.58 mV)       0.37% (2.59 mV)       0.37% (2.61 mV)
partition  VSS   0.88% (6.14 mV)       0.40% (2.81 mV)       0.40% (2.83 mV)       0.36% (2.52 mV)
top        VDD   15.67% (110 mV)       1.56% (10.9 mV)       2.01% (14.1 mV)       2.01% (14.1 mV)
top        VSS   12.26% (85.8 mV)      1.75% (12.3 mV)       2.14% (15.0 mV)       2.24% (15.7 mV)
=========  ====  ====================  ====================  ====================  ====================

The worst instance of the former partition grid was the clock root. At the
top it lies in a partition for every grid but g1's VSS, whose worst point
was the north edge rail.

The top's former figures are those of the former grid fed at bumps on its
own M9 straps, with 95.8 mW in each partition. Current density is not
judged, because the ASAP7 technology LEF states no limits.

7.5 Timing across the partitions
--------------------------------

After routing, the design is timed flat. The top's netlist is linked with
the routed netlist of the partition, which serves all four instances, and
each level's extracted parasitics are read, those of the partition once for
each instance. A session loads one corner and one mode of the top's
constraints, so the design is timed in four sessions, ``func`` and ``shift``
at SS and at FF. The partitions' SRAMs are derated by 10% each way, as the
partition's own constraints derate them. A session fails when a file cannot
be read, a cell has no timing view, a loaded net has no parasitics or the
constraints name an object that the netlist lacks. A check of the four
summaries then fails the flat timing on a missing session or figure, a
negative setup or hold slack, a violating endpoint or an unconstrained
endpoint. An input port that drives nothing is counted apart as an unread
input, which passes only where the top's sign-off configuration allows it
(``apb_addr[1:0]``).

Every partition pin is held to its port budget. The worst setup path through
the pin of each instance is split where it crosses the partition edge, and
the wire across the edge counts to the driving side. Both sides are counted
from the mean arrival of ``clk`` at the registers of that instance, as the
partition's port delays are. The path must meet setup and hold, and neither
side may use more of the period than its share in the budget table. Pins
that are held constant (``scan_en``) or that nothing inside the partition
reads (``cfg_prach_occ[1]`` at 4 lanes) have no path and are listed apart.

SLVT cells may make up at most 25% of the standard cells of each level and
of the whole design, in which the partition counts four times. Taps, decaps
and fillers are not counted.

In layout, each partition input is bounded to the partition's share of
the period by an output delay at its pin, counted from the spine's mean
clock arrival as the top's port budgets are. The partition's view checks a
pin against the whole period, so without the bound the top kept its
registers beside one pair of partitions and reached the far pair over
200 um of wire.

The routed layout of run c1 gave the flat results in the table below.

=========  ==============  ==============  ===================  ======================
Session    Setup WNS (ps)  Hold WNS (ps)   Failing endpoints    Ports over budget
=========  ==============  ==============  ===================  ======================
func, SS   15.1            7.5             0                    0
func, FF   180.4           3.4             0                    0
shift, SS  328.0           7.5             0                    0
shift, FF  508.3           3.4             0                    0
=========  ==============  ==============  ===================  ======================

Every one of the 34 partition ports keeps its budget in every session. The
spine side of no port takes more than 50.0% of the period at SS in
``func`` (``cfg_pucch_hop``). The worst setup path at SS lies inside the
partitions, in the combiner, and matches the partition's own timing, and
the worst hold path at FF runs from the metric accumulator into the metric
store of a partition. No endpoint is unconstrained, and ``apb_addr[1:0]``
are the two unread inputs in every session.

The SLVT shares of the routed netlists of run c1 are given in the table
below.

=====================  ==========  ==========  ===========
Scope                  Cells       SLVT        Share
=====================  ==========  ==========  ===========
``prd_corr``           74,058      16,884      22.8%
``corinna_prd`` own    43,465      2,827       6.5%
whole design           339,697     70,363      20.7%
=====================  ==========  ==========  ===========

7.6 Sign-off margins
--------------------

Sign-off times setup and hold at SS, TT and FF with the uncertainties of
section 2.1, on its own extraction of the routed layout. The flow repairs
against margins on top of those checks, which are given in the table below
and derived after it.

=============================  ==========  ==========  ==============================================
Margin                         Partition   Top         Paths it applies to
=============================  ==========  ==========  ==============================================
hold repair margin             3 ps        3 ps        every endpoint, at every repair stage and ECO
flat reference of clk ports    none        flat mean   hold into ``clk`` inputs, setup into ``clk``
                                                       outputs
setup repair margin            5 ps        45 ps       every endpoint
setup kept by hold repair      5 ps        60 ps       the setup slack below which hold repair
                                                       adds no delay to a path
input hold allowance           6 ps        none        hold into the partition's inputs, in layout,
                                                       beyond the hold margin
ECO recovery bound             25 ps       70 ps       the setup slack below which the routed ECO
                                                       takes out idle hold cells first
=============================  ==========  ==========  ==============================================

The register-to-register paths inside either level time the same flat as
alone, because flat timing reads the same netlists, parasitics and clock
trees (in run r6 the partition's worst hold path, ``x2_product[166]`` to
``out_energy[46]`` in the combiner, had +6.8 ps in both). What remains
between the flow's last repair and sign-off is the difference between the
flow's extraction and sign-off's own. At the worst endpoint of run r6,
sign-off read the top's hold 1.0 ps below the flow (+11.0 ps against
+12.0 ps) and the partition's 1.3 ps above it (+8.1 ps against +6.8 ps).
The hold margin is three times the larger gap, 3 ps, and the ECO on the
routed database repairs every endpoint below it. In run r7 sign-off read
+2.6 ps at the top against +3.1 ps in the flow, and +3.5 ps in the
partition against +2.5 ps.

The top's port budgets count from the mean clock arrival at the spine's
registers, while flat timing counts them from the mean over the spine's
and all four partitions' registers. The partitions' registers are clocked
earlier, so in run r6 the flat mean lay 19 ps ahead of the spine's at SS
and 7 ps ahead at FF, which left the PUSCH inputs +0.3 ps of flat hold
when the top was repaired to 6 ps alone (run r5). The top's layout
constraints therefore form the flat mean from the spine's arrivals and
from each partition's register count and mean latency, which its timing
views carry, and add a hold check on every ``clk`` input and a setup check
on every ``clk`` output counted from the spine register whose gap to that
mean is most nearly the same at SS and FF. The check is moved by the larger
gap, so it is never later than the flat mean at either corner, and is
pessimistic by at most the difference of the two gaps. Only these port
paths get more hold than the 3 ps margin. The partition's own ports need
no such check, because flat timing launches their inputs from the spine's
later registers and times their outputs to the spine's registers as the
top does.

Setup repair aims 5 ps past zero at the partition, and its hold repair
keeps the same 5 ps. Release 1.0 signed the top off at +54.2 ps, which a
release may undercut by at most 5 ps, so the top must keep +49.2 ps at
sign-off. Its setup repair aims at 45 ps, because sign-off read the top
7.1 ps above the flow in run r6. The paths that bind at the top are those
from ``rpt_ready`` into the report queue, whose input budget counts from a
reference register, and the register that sign-off picks in its own
session lay 8.7 ps later at SS than the flow's in run r7a. Those paths also
take the hold cells that the flat check of ``rpt_ready`` needs, and at a
bound of 45 ps the hold repair placed them on the paths' shared last stage
(+47.3 ps in the flow, +43.6 ps at sign-off). Hold repair at the top
therefore adds no delay to a path with less than 60 ps of setup slack,
which is 49.2 ps and the 8.7 ps of the reference rounded up. With that
bound the same paths kept +68.3 ps in the flow, and sign-off read
+59.3 ps (run r7).

Release 1.3 rebuilt the top from its folded RTL, and its first layout
(run s1) read +40.5 ps of setup at sign-off. Its binding paths from
``rpt_ready`` into the report queue carried three hold cells that the
global-route stage's repair had placed on estimated wires, where the
extracted hold slack at FF was then 41.7 ps. The routed ECO therefore takes
out every hold cell that extraction shows idle. A cell goes where each
endpoint behind it keeps the 3 ps hold margin and a 2 ps guard at SS and FF
without its delay and that of the cells already taken out in the same
pass. The cells on paths below the recovery bound of setup go first, and
up to three passes each judge the cells left on the timing that the pass
before left. The bound is 70 ps at the top, which is the +55.9 ps that
release 1.3 must keep at sign-off with the 9 ps by which sign-off read the
``rpt_ready`` paths below the flow in run r7, rounded up, and 25 ps in the
partition, its +21.3 ps rounded up. A hold cell between an input port and logic,
or at an output port, stays, because every switching port keeps a buffer.
A hold miss that the ECO's own route leaves gets a ``BUFx2`` at the
missing endpoint's pin, because the resizer's hold repair put three
buffers in a row on one late path for a miss of 3 ps. In run s4 the ECO
took out 688 of the top's 1,948 hold cells and 79 of the partition's
1,988, and the top's last hold misses after the ECO's route took 21
endpoint cells.

The partition's inputs are held 6 ps beyond the hold margin in layout.
Sign-off counts every input from the register nearest the mean clock
arrival that it finds in its own session, and in run s1 its register read
the hold of ``scan_in[8]`` into ``u_metric.queue[7][22]`` at -1.3 ps, 6.2 ps
below the flow's layout session (+4.9 ps). The top's ``clk`` ports keep
the flat reference described above.

Hold repair alone may use the kit's HB hold cells, which the flow otherwise
bars for congestion with the other fractional-drive cells, so synthesis and
setup repair cannot spread them through the logic. A hold cell has one
input and one output over four to seven sites, and each stands in for a
stack of two or three buffers on a short path, so the cells and pins that
repair adds go down rather than up. Track usage after global routing stayed
at 16.6% in the partition and 14.4% at the top (runs r6 and r7), with no
overflow and no router violation.

7.7 Spare cells
---------------

Both levels carry islands of spare cells, so that a later fix can be made
in the metal layers alone. Every island is one strip of LVT cells in a
row, 7.398 um long (2.00 um2), with the cells listed in the table below.

=======================================  ======  ==============================
Cell                                     Count   Instance names
=======================================  ======  ==============================
``SDFHx1`` (the design's scan flop)      2       ``spare_N_flop_0``, ``_1``
``INVx2``, ``BUFx2``, ``BUFx4``          1 each  ``spare_N_inv``, ``_buf2``, ``_buf4``
``NAND2x1``, ``NOR2x1``                  2 each  ``spare_N_nand2_0`` to ``_nor2_1``
``AOI22x1``, ``OAI22x1``                 1 each  ``spare_N_aoi22``, ``_oai22``
``AO21x1``, ``OA21x2``                   1 each  ``spare_N_ao21``, ``_oa21``
``XOR2x2``                               1       ``spare_N_xor2``
``TIELOx1``                              1       ``spare_N_tie``
=======================================  ======  ==============================

Every input of an island, the flops' ``CLK``, ``D``, ``SI`` and ``SE``
included, is tied low by its ``TIELOx1`` on the net ``spare_N_low``, and
every output is left open. A fix that uses a spare flop connects its clock
pin to a leaf of the domain that it needs. The spare flops therefore join
no scan chain, and their tied clock pins are reported apart by the layout
check. They are counted apart from the design's cells in every figure of
this specification.

The islands are placed right after global placement and fixed, so that no
later stage moves, resizes or removes them. The combinational spares and
tie cells are dont_touch from insertion, and the spare flops from right
after the clock tree, because the tree builder stops on a dont_touch
register. A spare island keeps 3 um clear of every signal pin of the die,
2 um clear of the partitions at the top (the placer blocks the lower layers
a little past a partition's edge), clear of the top's upright M3 straps, of
taps and of hard blockages, and one site clear of its neighbours. Every
functional standard cell must lie within 25 um (Manhattan, cell centre to
island centre) of an island, in the partition's lanes region and memory
channels as in the spine and the top's channels.

The grid points stand on a checkerboard of 22 um pitch, whose points cover
every point within 22 um, and each island sits on the free row span
nearest its point, at most 3 um away. Row points every 1 um along every
second row stand for the cells, which therefore lie within 0.77 um of a
point, so the insertion covers every point within 24.2 um. The grid leaves
the channels between the macros, the strips above and below them and the
die edges short, and islands are added there, each at the candidate strip
that covers most of the points still uncovered. Islands that the added
ones make redundant are dropped again. Of pitches 21, 22 and 23 um, 22 um
gave the fewest islands in insertion trials on the partition's global
placement (53, 50 and 53). The count follows from the coverage and is given
in the table below (run s4).

==================================  ============  ============
Figure                              Partition     Top
==================================  ============  ============
islands (on the grid, added)        50 (32, 23)   56 (18, 38)
islands dropped as redundant        5             0
spare cells                         750           840
spare cell area                     99.9 um2      111.8 um2
share of the functional cell area   0.94%         1.38%
limit of the share                  1%            2%
farthest row point at insertion     24.20 um      24.16 um
==================================  ============  ============

Each island holds 2 flip-flops and 12 gates. Every cell has at least one
island within 25 um, and at least 3 islands within 50 um in the partition
and 2 at the top. The largest change that one region's islands can hold is
therefore 2 flip-flops and 12 gates within 25 um of a place, and 4
flip-flops and 24 gates (6 and 36 in the partition) within 50 um. This
serves small fixes, such as an inverted condition, a missing term or a
register of a few bits. A change of release 1.2's size (99 flip-flops and
540 cells) would take more islands than a partition holds and remains an
all-layer change.

8 Verification
==============

The Python model in ``model/`` is bit-accurate to sections 3 and 4. The
generator in ``tests/`` writes the cases in ``tests/cases/`` from it, and the
self-checking testbench compares every report word with the model's. The runs
are listed in the CORINNA-PRD verification plan.
