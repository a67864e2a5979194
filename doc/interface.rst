Tubesnout-CHEST interface
=========================

Tubesnout-CHEST takes channel estimates and DMRS residuals of one 80 MHz
carrier from the channel estimator on its west edge. It sends an interpolated
8 x 4 channel matrix for every subcarrier, and a smoothed 8 x 8 covariance for
every two-RB precoding group, to the MIMO detector on its east edge. Software
sets it up over APB. This document gives everything that is seen at the ports
and registers, in enough detail to verify the block from it. The bit-exact
reference model in ``model/`` follows it.

Terms
-----

=============== ============================================================
Term            Meaning
=============== ============================================================
N               RB count of the active configuration, 1 to 256
k               Smoothing shift of the active configuration, 0 to 7
C               Number of covariance lanes (``INFO.LANES``)
slot            The anchors of N RBs, and the interpolation pass over them
group           The residuals of two RBs (24 beats), or of the last RB of an
                odd N (12 beats)
symbol          G = ceil(N / 2) groups
beat            One transfer on a stream (TVALID and TREADY high at a rising
                edge of ``clk``)
=============== ============================================================

Numbers on the streams are two's complement. A complex value packs its real
part (I) in the low half and its imaginary part (Q) in the high half.

Ports
-----

All stream ports are timed on the rising edge of ``clk``, and the APB ports on
the rising edge of ``pclk``.

========================= ===== ====== ===========================================
Port                      Dir   Width  Use
========================= ===== ====== ===========================================
``clk``                   in    1      Core clock, 1228.8 MHz
``rst_n``                 in    1      Core reset, active low, asynchronous
``pclk``                  in    1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``               in    1      APB reset, active low, asynchronous
``s_anchor_tdata``        in    256    Anchor beat
``s_anchor_tvalid``       in    1
``s_anchor_tlast``        in    1      Last beat of a slot
``s_anchor_tuser``        in    1      First beat of a slot
``s_anchor_tready``       out   1
``s_resid_tdata``         in    256    Residual beat
``s_resid_tvalid``        in    1
``s_resid_tlast``         in    1      Last beat of a group
``s_resid_tuser``         in    1      First beat of a symbol
``s_resid_tready``        out   1
``m_matrix_tdata``        out   128    Matrix beat
``m_matrix_tvalid``       out   1
``m_matrix_tlast``        out   1      Last beat of a slot
``m_matrix_tuser``        out   1      First beat of a slot
``m_matrix_tready``       in    1
``m_cov_tdata``           out   256    Covariance beat
``m_cov_tvalid``          out   1
``m_cov_tlast``           out   1      Last beat of a group
``m_cov_tuser``           out   1      First beat of a symbol
``m_cov_tready``          in    1
``paddr``                 in    12     APB4 address (byte address)
``psel``                  in    1
``penable``               in    1
``pwrite``                in    1
``pwdata``                in    32
``pstrb``                 in    4
``pprot``                 in    3      Not used
``prdata``                out   32
``pready``                out   1
``pslverr``               out   1
``scan_en``               in    1      Scan shift enable, 0 in functional mode
``scan_mode``             in    1      Scan mode, 0 in functional mode
``scan_in``               in    17     Scan chain inputs
``scan_out``              out   17     Scan chain outputs
========================= ===== ====== ===========================================

Every stream follows AXI4-Stream. An output holds TDATA, TLAST and TUSER stable
while TVALID is high and TREADY is low, and never drops TVALID before the beat
is taken. An input accepts a beat only in a cycle in which its TREADY is high.
TREADY of an input may change in any cycle and never depends on TVALID in the
same cycle.

Anchor stream
~~~~~~~~~~~~~

A slot is 4N beats, RB by RB. Beat b of RB r (stream beat 4r + b) carries layer
b of the RB's channel matrix, one 32-bit entry for each receive port p:

================================ ====================================
Bits                             Content
================================ ====================================
``tdata[32p+15:32p]``            I of layer b, port p (16 bits)
``tdata[32p+31:32p+16]``         Q of layer b, port p (16 bits)
================================ ====================================

TUSER is high on beat 0 of the slot, and TLAST on beat 4N - 1.

Residual stream
~~~~~~~~~~~~~~~

One beat is one resource element's residual on the eight receive ports:

================================ ====================================
Bits                             Content
================================ ====================================
``tdata[24p+11:24p]``            I of port p (12 bits)
``tdata[24p+23:24p+12]``         Q of port p (12 bits)
``tdata[255:192]``               Ignored
================================ ====================================

Group g of a symbol holds residuals 24g to 24g + 23 of the symbol, 24 beats,
except that with an odd N the last group (g = G - 1) holds 12 beats. TLAST is
high on the last beat of every group. TUSER is high on beat 0 of group 0.

Matrix stream
~~~~~~~~~~~~~

A slot gives 12N subcarriers, and each subcarrier n gives eight beats, one for
each receive port c. Beat c of subcarrier n carries the four layers:

================================ ====================================
Bits                             Content
================================ ====================================
``tdata[32l+15:32l]``            I of layer l, port c, subcarrier n
``tdata[32l+31:32l+16]``         Q of layer l, port c, subcarrier n
================================ ====================================

The slot's 96N beats go in order of n, then c. TUSER is high on its first beat
and TLAST on its last.

Covariance stream
~~~~~~~~~~~~~~~~~

Each group gives eight beats (words w = 0 to 7) of eight signed 32-bit reals.
Real j of word w is real 8w + j of the group's output vector V, at
``tdata[32j+31:32j]``. Groups go out in order. TLAST is high on word 7 of every
group, and TUSER on word 0 of group 0 of a symbol.

Interpolation
-------------

Let A(r, l, p) be the anchor of RB r, layer l and port p, as stored from the
slot. Subcarrier n (0 to 12N - 1) lies between the anchors of RBs L and R with
weight W:

.. code-block:: text

   q = (n + 6) div 12        j = (n + 6) mod 12
   L = max(q - 1, 0)         R = min(q, N - 1)
   W = WEIGHT[j]

   WEIGHT = 43, 128, 213, 299, 384, 469, 555, 640, 725, 811, 896, 981

WEIGHT[j] is (2j + 1) / 24 in units of 2^-10, rounded to the nearest integer.
Each of I and Q is then computed alone, with a the value from RB L and b the
value from RB R:

.. code-block:: text

   d = b - a                        (17 bits)
   y = a + ((d * W + 512) >> 10)    (>> is an arithmetic shift)
   out = min(max(y, -32768), 32767)

This rounds half up. Subcarriers 0 to 5 and 12N - 6 to 12N - 1 have L = R, so
they hold the edge anchor. Because W lies strictly between 0 and 1024, ``out``
always lies between a and b, and the saturation never acts.

Covariance
----------

For residual t of a group, let y(t, p) = I(t, p) + i Q(t, p). The 36 unique
entries of the Hermitian covariance are numbered u = 0 to 35: first the 28
pairs (p1, p2) with p1 < p2 in the order (0, 1), (0, 2) ... (0, 7), (1, 2) ...
(6, 7), then the diagonal (0, 0) to (7, 7). Each entry sums over the group's
residuals:

.. code-block:: text

   E(p1, p2) = sum over t of y(t, p1) * conj(y(t, p2))
   Re = sum of I1 * I2 + Q1 * Q2        Im = sum of Q1 * I2 - I1 * Q2

Both sums are 32 bits wide and can't overflow (24 products of at most 2^23).
The group's covariance vector S has 64 reals:

======================= =======================================
Reals                   Content
======================= =======================================
S[2u], S[2u + 1]        Re and Im of entry u, for u = 0 to 27
S[56 + p]               Re of diagonal entry (p, p)
======================= =======================================

A 12-beat last group sums over its 12 residuals only.

Smoothing
---------

The block keeps a stored estimate R[g] of 64 reals for every group index g. For
each group it computes the output from the new covariance S and the stored R,
real by real:

.. code-block:: text

   h = 0 if k = 0, else 2^(k-1)
   V = R + ((S - R + h) >> k)       (in 34 bits, >> is an arithmetic shift)
   V = min(max(V, -2^31), 2^31 - 1)

It then stores V as the new R[g] and sends V. So k = 0 passes the new
covariance straight through, and a larger k smooths more. V lies between R and
S, so the saturation never acts.

A group index has no stored estimate after a core reset and after the
covariance path adopts the configuration of a start (see Start). A group without one sends V = S and stores it. A group whose
residuals were discarded (see Stream errors) leaves its stored estimate as it
was.

Registers
---------

The registers are 32 bits wide, at byte addresses in ``paddr``. Writes honour
``pstrb`` byte by byte. ``pprot`` is ignored. This section gives interface
version 2, which release 1.3 has. Interface versions below lists what
version 1 (releases 1.0 to 1.2) does otherwise; INFO tells the two apart.

========== ========= ====== ===================================================
Address    Name      Access Content
========== ========= ====== ===================================================
0x000      CTRL      W      Bit 0: write 1 to start. Reads 0.
0x004      K         RW     Bits 2:0: k for the next start, 0 to 7. Reset
                            value 0.
0x008      RB_COUNT  RW     Bits 8:0: N for the next start. Reset value 217.
0x00C      STATUS    R, W1C See below. Only bit 10 can be written.
0x010      INFO      R      Bits 7:0: C. Bits 15:8: 2 (interface version).
========== ========= ====== ===================================================

A write to K in which any byte that ``pstrb`` enables carries a 1 in a bit
above bit 2 (``pwdata`` bits 31:3, byte by byte) is refused with PSLVERR and
leaves K unchanged. Bits in bytes that ``pstrb`` does not enable are not
looked at. Any other write to K is accepted: with ``pstrb[0]`` it sets K to
``pwdata`` bits 2:0, and without it it leaves K as it is. A write to RB_COUNT of
0 or of more than 256 is refused with PSLVERR and leaves the register
unchanged. The value checked is the word that the write leaves: the bytes that
``pstrb`` enables from ``pwdata``, the others from RB_COUNT (bits 31:9 read 0).
Writes to INFO, and writes to STATUS other than the clear of
ACCESS_ERR below, are ignored. A write to STATUS or INFO never gets PSLVERR. An
access to any other address, read or write, gets PSLVERR, and a read there
returns 0. Unused bits read 0.

STATUS:

==== ============= ==========================================================
Bit  Name          Meaning
==== ============= ==========================================================
0    PENDING       A start has been accepted and has not finished its
                   handshake. Set by the accepted start write itself.
1    CORE_READY    The core is out of reset.
2    ARMED         The core has taken a start since its last reset.
3    SLOT_BUSY     The anchor path holds a slot, from the slot's first beat
                   until its pass is over.
4    SYMBOL_BUSY   The covariance path holds a symbol, from the symbol's first
                   beat until its last group has been handed to the output
                   stage.
5    START_LOST    A core reset cleared a pending start. Cleared by the next
                   accepted start.
8    ANCHOR_ERR    An anchor stream error (see Stream errors) since the core
                   last took a start.
9    RESID_ERR     A residual stream error since the core last took a start.
10   ACCESS_ERR    An access has completed with PSLVERR since the bit was
                   last cleared. Write 1 to clear it (see below).
==== ============= ==========================================================

ACCESS_ERR is set at the end of every access that completes with PSLVERR: a
refused start, a refused K or RB_COUNT write, and any read or write of an
unknown address. A STATUS read in the access right after a refused one reads
it as 1. A write to STATUS with ``pstrb[1]`` at 1 and ``pwdata`` bit 10 at 1
clears it at the end of that access; a STATUS write without ``pstrb[1]`` or
with bit 10 at 0 leaves it as it is, and no write changes any other STATUS bit.
The APB reset clears it, and a core reset alone keeps it. Software that sits
behind a bridge that drops PSLVERR reads ACCESS_ERR to learn of a refused
start or a refused configuration write.

Bits 1 to 4, 8 and 9 come from the core through synchronizers, so they follow
the core after two or three ``pclk`` edges.

Interface versions
~~~~~~~~~~~~~~~~~~

============================ ======================= =========================
Item                         Version 1               Version 2
                             (releases 1.0 to 1.2)   (release 1.3)
============================ ======================= =========================
K write with a 1 above bit   accepted; bits above    refused with PSLVERR, K
2 in an enabled byte         bit 2 are ignored (a    unchanged
                             write of 8 gives k = 0)
STATUS bit 10 (ACCESS_ERR)   reads 0                 set by every access that
                                                     completes with PSLVERR,
                                                     cleared by a write of 1
                                                     with ``pstrb[1]``
INFO bits 15:8               1                       2
============================ ======================= =========================

Everything else in this document holds for both versions. Release 1.3 has
version 2 by a change in metal layers only on release 1.2's layouts. Releases
1.4 and 2.2 add the start and status fix: a start that waits for a held slot
or symbol is adopted when a TUSER beat ends that unit (see Start), and STATUS
reads the running core in the first access after an APB reset. Releases 1.3
to 2.1 lack it. In releases 1.4 and 2.2, SLOT_BUSY and SYMBOL_BUSY fall for
two ``clk`` cycles after the TUSER beat that ends a held unit, so a STATUS
read there can give 0 while the path holds the new unit. Releases 1.5 and
2.3 mend this, and keep the bits as the table above gives them.

APB timing
~~~~~~~~~~

Transfers follow APB4. PREADY is high in every access phase, so accesses take
no wait state, except while the APB logic is held in reset. PREADY is then low,
and an access that meets the end of the reset completes once the reset has
ended, with the correct result. PRDATA and PSLVERR are valid in the access
phase in which PREADY is high.

Start
-----

A write of 1 to CTRL bit 0 (with ``pstrb[0]``) is a start. It is refused with
PSLVERR, and has no effect, while PENDING is 1 or CORE_READY is 0. An accepted
start copies K and RB_COUNT, sets PENDING at once and clears START_LOST. A
STATUS read in the access right after it reads PENDING as 1.

The core takes the start within four ``clk`` cycles of the write and clears
ANCHOR_ERR and RESID_ERR. Each path then adopts the new N and k on its own:

- The anchor path adopts it at once if it holds no slot, and otherwise once the
  pass of the slot that it holds is over. Anchor beats are not accepted
  meanwhile.
- The covariance path adopts it at once if it holds no symbol, and otherwise
  once every group of the symbol that it holds has been processed and handed
  to the covariance output. Residual beats of a new symbol are not accepted
  meanwhile. When it adopts the configuration it drops every stored
  estimate, so the symbol in progress is still smoothed against its own
  history and the first new symbol sends S.

A path that holds nothing adopts it within four ``clk`` cycles of the take. A
beat that it takes before then is still judged under the old configuration,
and an error there sets the bit again.

A slot or symbol that ends in a stream error is no longer held. A TUSER beat
that ends a held slot or symbol as an error begins the first one under the new
configuration. The path takes that unit's further beats once it has adopted.

The core is ARMED once both paths have adopted the configuration. PENDING then
falls within six ``pclk`` cycles. If a stream stops inside a slot or symbol,
PENDING stays high until that slot or symbol is complete or ends in an error,
or the core is reset.

After a start, each input stream discards beats, with TREADY high, until a beat
with TUSER high arrives. That beat begins the first slot or symbol. The same
holds after every stream error.

Normal operation
----------------

Before its first start after a reset, the core accepts no beat (both TREADY
outputs low) and sends none.

Anchor path
~~~~~~~~~~~

The anchor path stores a slot of 4N beats. When the slot's last beat has been
accepted, it runs an interpolation pass and sends the slot's 96N matrix beats.
``s_anchor_tready`` is low while a pass runs, so the next slot's anchors never
overwrite one that a pass still needs. After the pass, the path accepts the
next slot. A pass is over once its last beat is in the output stage, which
holds two beats, so ``s_anchor_tready`` can rise while up to two matrix beats
still wait on ``m_matrix``. With TREADY held high, a pass sends one beat per
cycle. The first matrix beat follows the slot's last anchor beat by 10 cycles,
and the last matrix beat is taken 100N + 8 cycles after the first anchor beat
(21,708 for N = 217, about 17.7 us).

Covariance path
~~~~~~~~~~~~~~~

The covariance path buffers two groups: one can be filled while the other is
processed. ``s_resid_tready`` is low while both buffers are full. Processing a
group takes 24 x ceil(36 / C) cycles whatever its size, and its eight covariance
beats leave in order. With ``m_cov_tready`` held high, a symbol of G groups
takes G x 24 x ceil(36 / C) cycles plus 45 at C = 6 (40 at C = 5, 43 at
C = 4, 42 at C = 3), from the edge that takes its first residual beat to the
edge that takes its last covariance beat (15,741 for 109 groups at C = 6,
about 12.8 us). Back-pressure on ``m_cov`` holds the covariance lanes between
passes, and nothing is lost. A group is filled into one buffer while the other
is read, so filling and reading never meet on one buffer. The read-modify-write of the stored estimates is done in
group order, so a group always sees the value that the same group index wrote
in the previous symbol, even with N = 1 or 2.

Stream errors
~~~~~~~~~~~~~

Each input stream knows where the next TUSER and TLAST must come. These are
errors, and each sets its stream's error bit in STATUS:

- TLAST high on a beat that is not the last of a slot (anchors) or group
  (residuals), or low on a beat that is.
- TUSER high on a beat inside a slot or symbol.
- TUSER low on the first beat after a complete slot or symbol.

On an error the stream's open slot or group is dropped (no pass is run on a
dropped slot, no covariance is sent for a dropped group), and the stream
discards beats until one with TUSER high, which begins a new slot or symbol. A
beat with TUSER high inside a slot or symbol both ends the old one as an error
and begins the new one. Groups of a symbol that were complete before the error
are sent as usual. Discarding beats after a start or a reset is not an error.

Resets
------

``rst_n`` and ``presetn`` are asynchronous active-low inputs. Each domain's
logic enters reset on the second rising edge of its clock after the pin falls,
and leaves it on the fourth or fifth rising edge after the pin rises. From the
second edge on, the domain's handshake outputs (stream TVALID and TREADY,
PREADY) are low, so no transfer completes on the third edge or later. Transfers
that complete on the first two edges are lost with the reset. No port accepts
or offers a transfer while the logic behind it is in reset. In scan mode
(``scan_mode`` = 1) the pins reset the logic directly.

``rst_n`` must stay low for at least 40 ns (four ``pclk`` periods), so that the
APB side sees every core reset before the core leaves it.

Core reset alone (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core drops every slot, group, pass and stored estimate. After the reset the core is not armed and needs a start. The
APB registers keep their contents (ACCESS_ERR included), CORE_READY reads 0 while the core is in
reset, and a start is refused meanwhile. ANCHOR_ERR and RESID_ERR read 0 after
it. A core reset that meets a pending
start clears PENDING and sets START_LOST, and that start never takes effect.
A core reset can never cause a start on its own.

APB reset alone (``presetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

K, RB_COUNT, PENDING, START_LOST and ACCESS_ERR return to their reset values. The core
keeps running with its active configuration and its traffic is not disturbed.
A start whose handshake is in flight either takes effect whole, with the
configuration that was written, or not at all. A start written after the reset
is taken once the core has adopted any start that the reset cut off. An APB
reset can never cause a start on its own.

Scan
----

In the ``shift`` mode ``scan_en`` and ``scan_mode`` are 1, and both clocks run at
100 MHz. Chains 0 to 15 hold ``clk`` registers and chain 16 holds ``pclk``
registers. In functional mode ``scan_en`` and ``scan_mode`` must be 0, and
``scan_out`` carries no functional data.
