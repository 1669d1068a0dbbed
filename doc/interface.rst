Nias-CQE interface
==================

The CQE evaluates a compiled STARK constraint set on every row of a
low-degree extension and streams out one quotient per row. Rows come in on a
256-bit AXI4-Stream, quotients leave on a 128-bit AXI4-Stream, and the host
configures and starts jobs over 32-bit AXI4-Lite. This page gives everything
that is visible at the top's ports and registers, and the lane's port
protocol, in enough detail to build a reference model and a testbench from it.

Arithmetic
----------

The base field is GF(p) with p = 2^31 - 2^27 + 1 = 2013265921. Challenges live
in the extension GF(p)[x]/(x^4 - 11), written as four coefficients
(c0, c1, c2, c3) with c0 the constant term. R = 2^32.

Every value that crosses the ports is a 32-bit word holding a canonical
residue (less than p). Values that are not canonical give undefined results
and are not checked.

Number forms:

============================  ====================================
value                         form
============================  ====================================
trace elements (input rows)   Montgomery, x * R mod p
evaluator constants           Montgomery, x * R mod p
challenge powers              canonical
coset shift, blowup root      canonical
quotients (output)            canonical
============================  ====================================

The NTT engine that feeds the CQE must deliver its rows in Montgomery form.
The evaluator's multiply-add returns a * b * R^-1 + c, so a program over
Montgomery-form operands computes every constraint value C in Montgomery form
(C * R). Each term multiplies such a value by a canonical challenge power, so
the row sum S carries one factor R. The final quotient multiply is a
Montgomery multiply of S by the canonical inverse zerofier, which removes that
factor, and the quotient comes out canonical:

    Q = S * zinv * R^-1 = (sum over terms of C_t * alpha_t) * zinv

Stream input
------------

A job covers b = 2^LOG_B cosets (1 to 16) of a trace domain of
n = 2^LOG_N rows (LOG_N from 3 to 20). Every row has 32 columns of 32-bit
elements and takes 4 beats of ``trace_tdata``. Beat j of a row carries
columns 8j to 8j + 7, column c in bits 32(c mod 8) + 31 down to
32(c mod 8). Columns that a program does not read may hold any value.

Rows are sent coset by coset. Within coset k the host sends the n rows of
the trace domain in lane-interleaved block order, then row 0 of the coset
again (the wrap row), so every coset takes n + 1 rows and 4(n + 1) beats.
``trace_tlast`` is asserted on the last beat of each coset, that is on the
last beat of its wrap row.

Lane-interleaved block order, with L active lanes (``ACTIVE_LANES``):

* A round is 8L consecutive trace rows. Lane l owns block l of the round,
  the 8 rows round_base + 8l to round_base + 8l + 7.
* The rows of a round are sent round-robin over its lanes: stream position
  u (0 to 8L - 1 within the round) is local row u div L of lane u mod L,
  which is trace row round_base + 8(u mod L) + (u div L).
* When n is not a multiple of 8L the coset ends with a short round of m rows
  (m = n mod 8L, a multiple of 8). It uses only lanes 0 to m/8 - 1 and is
  interleaved over those lanes alone, as if L were m/8.

The successor of row i within coset k is row i + 1 of coset k, and the
successor of row n - 1 is row 0 (the wrap row). A lane evaluates its 8 rows
with their successors, so it needs one row more than its block: the first row
of the next block. The top copies that row into both lanes as it passes.

Worked example: n = 32, L = 3, b = 2. A full round is 24 rows and the short
round has m = 8 rows on lane 0 alone.

======  ============  ====================================  ===================
stream  trace row     lane and use                          note
======  ============  ====================================  ===================
0       0             lane 0 own (block 0 row 0)
1       8             lane 1 own, lane 0 successor           first row of block 1
2       16            lane 2 own, lane 1 successor
3       1             lane 0 own
4       9             lane 1 own
5       17            lane 2 own
...     ...           ...
21      7             lane 0 own
22      15            lane 1 own
23      23            lane 2 own
24      24            lane 0 own (short round), lane 2      successor of row 23
                      successor
25      25            lane 0 own
...     ...           ...
31      31            lane 0 own
32      0 (wrap)      lane 0 successor                      last beat has tlast
33      0 of coset 1  lane 0 own                            next coset
======  ============  ====================================  ===================

With L = 1 the first row of a block is also the successor of the lane's
previous block in the same coset, and the lane receives it once and keeps
both copies.

Quotients leave in stream order, one per ``quot_tdata`` beat, and the wrap
rows produce none, so a job produces b * n quotients and quotient number u of
a coset belongs to the row at stream position u. Bits 31:0 hold c0, 63:32
c1, 95:64 c2 and 127:96 c3. ``quot_tlast`` is asserted on the last quotient
of each coset, which is that of row n - 1.

The quotient of row i of coset k is

    Q(k, i) = zinv[k] * sum over terms t of C_t(row i, row i + 1) * alpha_t

where C_t is the t-th value that the program emits (see Programs), taken
in plain form (the emitted Montgomery-form word times R^-1), and alpha_t is
word t of the challenge store.

Inverse zerofier
----------------

The evaluation domain is s * <h>, with s the coset shift (``COSET_SHIFT``)
and h a primitive (n * b)-th root of unity. Coset k holds the points
x = s * h^k * g^j, where g = h^b generates the trace domain. With
w = h^n, a primitive b-th root of unity given in ``BLOWUP_ROOT``, the
zerofier x^n - 1 is constant over a coset:

    Z(k) = s^n * w^k - 1,  zinv[k] = Z(k)^-1

The top computes zinv[0] to zinv[b - 1] at each job start, in canonical
form. If any Z(k) is zero the job is refused with error code 3.
``BLOWUP_ROOT`` must be a primitive b-th root of unity. This is not checked,
and with b = 1 its value is not used.

Programs
--------

All lanes run the same program, which is written into each lane's operation
store (256 words) before the job. A row runs the program's
``PROGRAM_LENGTH`` words once, in order. The evaluator has a register file
of 16 entries (r0 to r15) and a constant store of 16 entries (k0 to k15,
Montgomery form) that the host loads.

Operation word:

========  ============  =================================================
bits      field         meaning
========  ============  =================================================
3:0       rd            destination of the multiply-add
7:4       ra            operand a, always a register
11:8      rb            operand b, a register or a constant
15:12     rc            operand c, a register or a constant
16        b_const       1: b is constant k[rb]
17        c_const       1: c is constant k[rc]
18        mac           1: rd = a * b * R^-1 + c mod p
20:19     emit          0 none, 1 base term, 2 extension part, 3 none
21        load          1: read one 64-bit trace word
22        load_succ     0: current row, 1: successor row
26:23     load_word     word w, columns 2w (low half) and 2w + 1
29:27     load_pair     destination pair: r(2q) gets column 2w, r(2q+1)
                        gets column 2w + 1
31:30                   ignored
========  ============  =================================================

Timing rules, counted in operation slots (one word per slot):

* A load of word j writes in slot j + 3 and a multiply-add of word j in
  slot j + 8, so words j + 3 and j + 8 and later read the new values. An
  earlier read returns the register's previous value.
* When a load and a multiply-add write one register in the same slot, the
  multiply-add result is kept.
* A write that no word of its own row could read is dropped: the load of
  word j when j + 3 >= PROGRAM_LENGTH, and the multiply-add result of word j
  when j + 8 >= PROGRAM_LENGTH. Such a result is still emitted. This keeps
  the end of one row from overwriting the start of the next.
* A program must write every register that it reads within the same row
  before reading it. The register file is not cleared between rows, and
  reading a register first written in an earlier row gives an undefined
  value.

Emitted values are multiply-add results. A word with emit = 1 and mac = 0,
or emit = 2 and mac = 0, emits nothing.

* emit = 1: the result C is base term t, contributing C * alpha_t.
* emit = 2: the result is the next coefficient of an extension value.
  Four such emissions, in order c0 to c3, make one extension value E, which
  is term t and contributes E * alpha_t.

Term numbers t count base and extension terms together, from 0 in each row,
in the order in which each term completes. A row's cost in the lane's two
multipliers is 2 cycles a base term, 5 cycles an extension term and 2
cycles for the quotient multiply, so with only base terms a lane retires one
quotient every 2K + 2 cycles. A lane also needs 18 cycles a row to write its
trace bank (16 words a row, 9 rows a block of 8), so a row never takes fewer
than 18 cycles, and 18.25 at K = 8, where the two limits meet. The evaluator
runs one word a cycle and may run up to 8 terms ahead of the multipliers. So
a program of at most 2K + 2 words adds no time to a row as long as its
emissions never bunch more than 8 terms ahead of the multipliers. Beyond
that the evaluator waits, and the row takes longer. With a single active
lane the row that is both the lane's own and its successor must wait for
both banks, which costs 2.5 cycles a row (36.5 at K = 16).

Term limits. The lane accumulates each coefficient of the row sum in a
72-bit two's-complement accumulator. A base term adds at most
M = (p - 1)^2 = 225 * 2^54 to a coefficient. An extension term, computed by
the two-level Karatsuba schedule with pre-adds reduced mod p and folded by
x^4 = 11, adds a value between -24M and 23M (the coefficient of x^1 collects
the inner term and 11 times the upper middle term, each down to -2M). The
sum stays inside the accumulator when

    BASE_TERMS + 24 * EXT_TERMS <= 582      (582 = floor(2^71 / M))

A job whose ``JOB_TERMS`` breaks this, or asks for more than 256 terms in
all, is refused with error code 2. Each lane counts the terms that every row
emits. A row that emits a different number of base or extension terms from
``JOB_TERMS``, or leaves an extension value incomplete, sets error code 5.
The job then runs on, and that row's quotient is undefined.

Registers
---------

AXI4-Lite, 12-bit byte addresses, 32-bit data, in the ``axil_clk`` domain.
Only aligned full-word writes (``axil_wstrb`` = 4'b1111) act. Any other
write, and any write or read of an address not in the table, is answered
with SLVERR and has no effect (reads return 0). A write to a read-only
register and a read of a write-only register are answered with OKAY, have no
effect and read 0. Reserved bits read 0.

======  ==============  ======  ============================================
offset  name            access  fields
======  ==============  ======  ============================================
0x000   ID              RO      0x43514501
0x004   CTRL            WO      bit 0 START, bit 1 BIST (write 1 to act)
0x008   STATUS          RO      bit 0 BUSY, bit 1 DONE, bit 2 ERROR,
                                bit 3 BIST_BUSY, bit 4 BIST_DONE,
                                bit 5 BIST_FAIL, bits 11:8 ERROR_CODE
0x00C   IRQ_ENABLE      RW      bit 0 DONE, bit 1 ERROR, bit 2 BIST_DONE
0x010   IRQ_STATUS      RW1C    bit 0 DONE, bit 1 ERROR, bit 2 BIST_DONE
0x014   BIST_RESULT     RO      bit 4l + m: memory m of lane l failed
0x018   CONFIG          RO      bits 3:0 LANES
0x020   JOB_SHAPE       RW      bits 4:0 LOG_N, bits 10:8 LOG_B,
                                bits 19:16 ACTIVE_LANES
0x024   JOB_PROGRAM     RW      bits 8:0 PROGRAM_LENGTH
0x028   JOB_TERMS       RW      bits 8:0 BASE_TERMS, bits 24:16 EXT_TERMS
0x02C   COSET_SHIFT     RW      bits 30:0
0x030   BLOWUP_ROOT     RW      bits 30:0
0x034   ROWS_IN         RO      rows accepted in this job, wrap rows too,
                                each counted one core cycle after its last
                                beat is accepted
0x038   QUOTIENTS_OUT   RO      quotients sent in this job
0x040   LOAD_LANES      RW      bits LANES-1:0, bit l selects lane l
0x044   LOAD_ADDR       RW      bits 11:0, lane store address
0x048   LOAD_DATA       WO      written to LOAD_ADDR in every selected lane
======  ==============  ======  ============================================

All RW registers reset to 0. Memory m of BIST_RESULT is 0 for trace bank 0,
1 for trace bank 1, 2 for the operation store and 3 for the challenge store.

Jobs. A write of START while the CQE is idle (BUSY and BIST_BUSY both 0)
copies the job registers, clears DONE, ERROR, ERROR_CODE, ROWS_IN and
QUOTIENTS_OUT, and sets BUSY. The job registers can then be changed without
effect on the running job. The job is checked first:

====  =========  ============================================================
code  name       cause
====  =========  ============================================================
1     SHAPE      LOG_N outside 3 to 20, LOG_B above 4, ACTIVE_LANES 0 or above
                 LANES, or PROGRAM_LENGTH 0 or above 256
2     TERMS      the term limits above
3     ZEROFIER   Z(k) = 0 for some coset
4     FRAMING    ``trace_tlast`` not on the last beat of a coset, or on
                 another beat
5     LANE       a row's term counts differ from JOB_TERMS
====  =========  ============================================================

Codes 1 to 3 refuse the job: ERROR sets, BUSY falls and no beat is
accepted. Codes 4 and 5 set ERROR while the job runs on to its end. With
code 4 the rows are still taken by count, and every quotient is defined.
Only the first error of a job is kept in ERROR_CODE, and when several are
found at once the lowest code is kept. A job ends when its b * n quotients
have been sent. BUSY then falls and DONE sets, in the same read, so no read
shows BUSY 0 without DONE or ERROR. The CQE accepts
trace beats only while BUSY is set, after the inverse-zerofier table is
built, and only the job's 4b(n + 1) beats. Beats beyond them wait.

BIST. A write of BIST while idle runs a March C- test over every SRAM of
every lane (all lanes at once) and sets BIST_BUSY. Each SRAM takes one
access a cycle, so the six March elements, ten accesses a word over 256
words, take at least
2,560 ``core_clk`` cycles. When every lane has finished, BIST_DONE sets,
BIST_RESULT shows each failing memory and BIST_FAIL is their OR. BIST_BUSY
falls in the same read as BIST_DONE sets. BIST overwrites the trace banks
and the operation and challenge stores, and leaves the constant store, so
the host loads the operation and challenge stores again afterwards. The
next BIST write clears BIST_DONE, BIST_FAIL and BIST_RESULT.

START or BIST while BUSY or BIST_BUSY is set is ignored. So is a write of
both bits at once while idle, which starts the job and not the BIST.
START, BIST and LOAD_DATA are judged on the state of the core side
3 ``core_clk`` cycles after the write is taken at the pins, so a START taken
one cycle before a job's last quotient starts the next job and a LOAD_DATA
taken two cycles before is written. START and BIST are answered after the
core side has taken them, so a read that follows the response sees BUSY or
BIST_BUSY set, or the job's refusal. After a START that read also finds
DONE, ERROR and the counts of the previous job cleared.

Interrupt. ``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is
set. IRQ_STATUS bits set on the rising edge of DONE, ERROR and BIST_DONE, and
a write of 1 clears a bit. When a set and a clear of one bit meet in one
cycle, the bit stays set.

Loading the stores. LOAD_DATA writes the word to address LOAD_ADDR of every
lane selected in LOAD_LANES, then LOAD_ADDR increments by one. The lane
store addresses are:

=============  =============================================================
address        store
=============  =============================================================
0x000 - 0x0FF  operation store, word i at 0x000 + i
0x100 - 0x10F  constant store, k[i] at 0x100 + i
0x400 - 0x7FF  challenge store, coefficient j of alpha_i at 0x400 + 4i + j
=============  =============================================================

The challenge store takes whole 128-bit words. Coefficients 0 to 2 are held
in staging registers and the word is written when coefficient 3 arrives.
Each lane stages the coefficients written while it is selected, so a word
takes the coefficients 0 to 2 last written to that lane. A host writes each
word in the order c0, c1, c2, c3. LOAD_DATA to any other address, and any
LOAD_DATA while BUSY or BIST_BUSY is set, is answered with OKAY and ignored,
but LOAD_ADDR still increments. The response to LOAD_DATA comes after the
word has been sent to the lanes, so a following START always finds it
written.

Resets
------

``core_rst_n`` resets everything on ``core_clk``: the job sequencer, the
inverse-zerofier unit, the dealer and gather and every lane. ``axil_rst_n``
resets the AXI4-Lite slave and all registers of the table above. Both are
asserted asynchronously and released through a synchronizer on their own
clock, and both clocks must run during reset.

==============  ======================  =====================================
reset           minimum length          what it clears
==============  ======================  =====================================
``core_rst_n``  32 ``core_clk`` cycles  a running job or BIST (it ends with
                                        neither DONE nor BIST_DONE), all rows
                                        and quotients in flight, lane error
                                        flags, ROWS_IN and QUOTIENTS_OUT
``axil_rst_n``  8 ``axil_clk`` cycles   the RW registers, DONE, ERROR,
                                        ERROR_CODE, BIST_DONE, BIST_FAIL,
                                        BIST_RESULT, IRQ_STATUS and
                                        ``irq``; a running job or BIST
                                        goes on, and its DONE or BIST_DONE
                                        sets in the fresh registers
==============  ======================  =====================================

A core reset within 3 ``core_clk`` cycles after a job's last quotient can
end it without DONE, and a job or BIST that ends at the first ``core_clk``
edge after ``core_rst_n`` falls can still set DONE or BIST_DONE. A result
that is due to set in the fresh registers when an AXI4-Lite reset ends is
lost if a core reset begins before that.

BUSY, BIST_BUSY, ROWS_IN and QUOTIENTS_OUT belong to the core side, so an
AXI4-Lite reset alone leaves them as they are. A START, BIST or LOAD_DATA
write that is still on its way to the core side when a core reset begins,
or that is taken while it is active, is answered but dropped, and LOAD_ADDR
still increments. A write is on its way from the moment its address or its
data is taken, so one whose other half is taken after the release is
dropped as well.

Core reset leaves the contents of the operation, challenge and constant
stores undefined, so the host loads them again before the next job.

``axil_awready``, ``axil_wready`` and ``axil_arready`` are low while
``axil_rst_n`` is active and from the first ``axil_clk`` edge after
``core_rst_n`` falls, and for at most 4 ``axil_clk`` cycles after the later
reset is released. ``trace_tready`` and ``quot_tvalid`` are low while
``core_rst_n`` is active and until the first job starts. A request that the
host presents during that time, or in the first cycle after it, is held as
AXI4-Lite requires and is then accepted and answered normally. While
``axil_rst_n`` is high, no AXI4-Lite output changes except at a rising edge
of ``axil_clk``, during a core reset alone as well.

A write or read that was accepted before an ``axil_rst_n`` is dropped
without a response, though a START, BIST or LOAD_DATA among them may still
act. Those accepted before a ``core_rst_n`` alone are completed, and a read
among them may return the values from before or after that reset.

Ports
-----

Top (``cqe``), ``LANES`` = 6:

==========================  =====  ============  ===================================
port                        dir    clock         meaning
==========================  =====  ============  ===================================
``core_clk``                in                   datapath clock, 941 ps
``axil_clk``                in                   ``core_clk`` divided by two at the
                                                 source, rising edges aligned
``scan_clk``                in                   shift clock, 5 ns, asynchronous
``core_rst_n``              in     async         core reset, active low
``axil_rst_n``              in     async         AXI4-Lite reset, active low
``test_mode``               in     static        1 in scan shift
``scan_en``                 in     ``scan_clk``  scan shift enable
``scan_in[27:0]``           in     ``scan_clk``  chains 0-3 top, 4l+4 to 4l+7 lane l
``scan_out[27:0]``          out    ``scan_clk``
``trace_tdata[255:0]``      in     core_clk      AXI4-Stream row beats
``trace_tvalid``            in     core_clk
``trace_tlast``             in     core_clk      last beat of a coset
``trace_tready``            out    core_clk
``quot_tdata[127:0]``       out    core_clk      AXI4-Stream quotients
``quot_tvalid``             out    core_clk
``quot_tlast``              out    core_clk      quotient of row n - 1
``quot_tready``             in     core_clk
``axil_awaddr[11:0]``       in     axil_clk      AXI4-Lite write address
``axil_awvalid``            in     axil_clk
``axil_awready``            out    axil_clk
``axil_wdata[31:0]``        in     axil_clk
``axil_wstrb[3:0]``         in     axil_clk
``axil_wvalid``             in     axil_clk
``axil_wready``             out    axil_clk
``axil_bresp[1:0]``         out    axil_clk      OKAY 0, SLVERR 2
``axil_bvalid``             out    axil_clk
``axil_bready``             in     axil_clk
``axil_araddr[11:0]``       in     axil_clk
``axil_arvalid``            in     axil_clk
``axil_arready``            out    axil_clk
``axil_rdata[31:0]``        out    axil_clk
``axil_rresp[1:0]``         out    axil_clk
``axil_rvalid``             out    axil_clk
``axil_rready``             in     axil_clk
``irq``                     out    axil_clk      level interrupt
==========================  =====  ============  ===================================

Both streams follow AXI4-Stream: a beat moves in a cycle where valid and
ready are both high, and valid and the data stay put until then. The
AXI4-Lite slave takes one write and one read at a time. It accepts a write
address and its data together, in the same cycle or not, and holds the other
ready low until both have come. Write and read are independent, and when they
meet on one register in the same cycle the read returns the value from
before the write.

Lane (``cqe_lane``). Every port is registered inside the lane next to its
pin, so each signal takes effect one cycle after the top drives it, and
each output comes from a register.

==========================  =====  ============================================
port                        dir    meaning
==========================  =====  ============================================
``core_clk``                in     the lane's clock, gated at the top
``core_rst_n``              in     synchronous reset, active low
``deal_valid``              in     one beat for this lane
``deal_own``                in     the row belongs to this lane's block
``deal_succ``               in     the row is this lane's successor row
``deal_coset[3:0]``         in     coset of the block (with deal_own)
``deal_data[255:0]``        in     the beat
``deal_ready``              out    one-cycle credit: a beat left the buffer
``gath_valid``              out    one quotient, a one-cycle pulse
``gath_data[127:0]``        out    the quotient
``gath_ready``              in     one-cycle credit: the top's stage took one
``cfg_valid``               in     configuration write
``cfg_sel``                 in     this lane is addressed
``cfg_addr[11:0]``          in     lane address (stores, job, control)
``cfg_data[31:0]``          in
``sts_busy``                out    the lane holds rows, terms or quotients
``sts_done``                out    end of job seen and everything sent
``sts_error``               out    a row broke the term counts (sticky)
``sts_bist_done``           out    BIST finished (sticky)
``sts_bist_fail[3:0]``      out    per memory, as BIST_RESULT
``scan_en``                 in     scan shift enable
``scan_in[3:0]``            in     scan chain inputs
``scan_out[3:0]``           out    scan chain outputs
==========================  =====  ============================================

Deal. The top sends the 4 beats of a row to a lane in order, with deal_own,
deal_succ and deal_coset constant over them. deal_own and deal_succ are both
set for the row that is both the lane's own and its successor (L = 1). The
lane buffers 8 beats (two rows). The top keeps a credit count per lane that
starts at 8 after reset, spends one per beat sent and gets one back per
deal_ready pulse, and never sends without a credit. Between blocks a lane
waits until the evaluator has released the bank that the next block needs, so
the buffer can stay full for a while and the top then stalls the stream.

Gather. The lane sends its quotients in its own row order, each as a
one-cycle gath_valid pulse. It keeps a credit count that starts at 2 after
reset, spends one per quotient and gets one back per gath_ready pulse.

Configuration. A cycle with cfg_valid and cfg_sel both high writes
cfg_data to cfg_addr. The addresses of the store table above plus:

=========  ====================================================================
address    meaning
=========  ====================================================================
0x110-11F  inverse-zerofier table entry k at 0x110 + k (written by the top)
0x120      job: bits 8:0 PROGRAM_LENGTH (clears the lane's error and done flags)
0x121      terms: bits 8:0 BASE_TERMS, bits 24:16 EXT_TERMS
0x122      end of job: the lane sets sts_done once everything is sent
0x123      BIST start (clears sts_bist_done and sts_bist_fail)
=========  ====================================================================

The top writes 0x110 to 0x123 itself. The lane takes one configuration write
per cycle. Writes to the operation, challenge and constant stores are only
sent while the lane is idle.
