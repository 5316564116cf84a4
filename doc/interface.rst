Tarboro-CFP interface
=====================

Tarboro-CFP takes four beamformed lines of contrast-mode I/Q samples, cancels the linear echo of each pulse pair, accumulates power and lag-one correlation per depth, and returns mean velocity, power and decorrelation rate for every (lane, depth) of an ensemble. A perfusion unit sums the power of pixels over frames after a destruction flash and returns a replenishment fit for each pixel. This page gives everything that is seen at the ports and registers, with the exact arithmetic, so that a testbench or a reference model can be written from it alone.

``NUM_LANES`` is 4. Where a figure below depends on it, the 4-lane value is given and the rule is stated. With three lanes, bits 127:96 of ``bf_data`` are ignored, a sweep has 768 words, the read-out visits lanes 0 to 2, and address bit 0 XOR lane bit 0 selects the pixel memory.

Ports
-----

.. table:: Ports

   ==================  =====  =====  =========  ===========================================
   Port                Dir    Width  Clock      Function
   ==================  =====  =====  =========  ===========================================
   ``clk``             in     1                 core clock, 120 MHz
   ``rst_n``           in     1      async      core reset, active low
   ``bf_valid``        in     1      core         stream word valid (no ready)
   ``bf_data``         in     128    core         one I/Q sample for each lane
   ``bf_polarity``     in     1      core         0 positive pulse, 1 inverted pulse
   ``bf_depth``        in     8      core         depth index of the word, 0 to 255
   ``bf_first``        in     1      core         high on every word of an ensemble's first pulse
   ``bf_line``         in     6      core         line number within the frame, for perfusion
   ``res_valid``       out    1      core         result word valid
   ``res_data``        out    64     core         result word
   ``res_ready``       in     1      core         sink accepts the word
   ``apb_clk``         in     1                 APB clock, 25 MHz, asynchronous to ``clk``
   ``apb_rst_n``       in     1      async      APB reset, active low
   ``apb_psel``        in     1      APB        APB select
   ``apb_penable``     in     1      APB        APB enable
   ``apb_pwrite``      in     1      APB        APB write
   ``apb_paddr``       in     12     APB        byte address, bits 1:0 ignored
   ``apb_pwdata``      in     32     APB        write data
   ``apb_prdata``      out    32     APB        read data
   ``apb_pready``      out    1      APB        transfer complete
   ``apb_pslverr``     out    1      APB        transfer error
   ``scan_en``         in     1                 scan shift enable, 0 in function
   ``test_mode``       in     1                 bypasses the reset synchronizers, 0 in function
   ``scan_in``         in     9                 scan chain inputs
   ``scan_out``        out    9                 scan chain outputs
   ==================  =====  =====  =========  ===========================================

In ``bf_data`` lane k occupies bits ``32k+31:32k``, with I in the low half and Q in the high half. Both are signed 16-bit two's complement. All outputs are driven from flip-flops.

Beamformer stream
-----------------

A word is taken in every cycle where ``bf_valid`` is high. The stream has no ready and is never stalled. A transmit pulse returns 256 words, depths 0 to 255 in order, and at full rate a word arrives every second cycle (60 Msamples/s per lane at 120 MHz). An ensemble is ``ENSEMBLE_LENGTH`` pulses (L, 4 to 16, even) whose polarity alternates, starting positive. We write P = L / 2 for the number of pulse pairs. ``bf_first`` is high on every word of the ensemble's first pulse and low elsewhere. ``bf_line`` is constant over an ensemble and is read from its first word.

The sequencer keeps a pulse index p and an expected depth. It handles each word as follows.

#. A word with ``bf_first`` = 1, ``bf_depth`` = 0 and ``bf_polarity`` = 0 starts an ensemble, if the block is enabled. An ensemble in progress ends at this word (it is cut off, see below). The new ensemble takes L, P and ``bf_line`` now, and the word is pulse 0, depth 0.
#. Any other word outside an ensemble is ignored.
#. Inside an ensemble, a word with ``bf_depth`` = 0 starts the next pulse (p + 1). A word with any other depth stays in pulse p.
#. The word is checked. It marks the ensemble bad when its depth is not the expected one (a missing, repeated or out-of-order depth, or a short pulse), when its polarity is not p mod 2, or when ``bf_first`` is not (p = 0). The word is then processed at its own ``bf_depth``.
#. A word in the cycle right after an accepted word is dropped, because it would meet the previous sample on a memory port. Inside an ensemble it marks the ensemble bad. The word after a dropped one is accepted again.
#. The ensemble ends normally after its word with p = L - 1 and depth 255. A word with ``bf_depth`` = 0 that would start pulse L ends the ensemble instead and is otherwise ignored (the last pulse was short, so the ensemble is bad).

A word is accepted when it starts an ensemble or is processed in one. Rule 5 comes before rule 1, so a start word in the cycle after an accepted word is dropped like any other word and neither ends nor starts an ensemble. Any other start word ends an ensemble in progress, even when the block has meanwhile been disabled, and it ends a last pulse that was cut short too (rule 1 comes before rule 6). An ensemble that ends before any word of pulse 3 was accepted is short. It starts no sweep, emits no result, and counts in ``ERROR_COUNT``. A sweep in progress is not affected. An ensemble that reached pulse 3 is swept when it ends, whether it ended normally or was cut off, and a cut-off ensemble is bad. A bad ensemble counts once in ``ERROR_COUNT`` and sets ``STATUS.STREAM_ERROR``, and so does a short one, even if it was also cut off. Every result word of a bad ensemble has its bad bit set, and its velocity, decorrelation and power fields are not specified.

Lane arithmetic
---------------

For each lane and depth, the sample of pulse 2k (positive) is held as the pending sample. The sample of pulse 2k + 1 (inverted) is added to it, component by component, and the sum is saturated to 16 bits. This is residual r\ :sub:`k` = a\ :sub:`k` + j b\ :sub:`k`, k = 0 to P - 1.

.. code-block:: text

   a_k = sat16(I[2k] + I[2k+1])
   b_k = sat16(Q[2k] + Q[2k+1])
   R0  = sum over k = 0 .. P-1 of (a_k^2 + b_k^2)
   R1  = sum over k = 1 .. P-1 of r_k * conj(r_{k-1})
   Re(R1) = a_k a_{k-1} + b_k b_{k-1}
   Im(R1) = b_k a_{k-1} - a_k b_{k-1}

sat16 clamps to -32768 .. 32767. The sums are held in the lane's sums memory in the block-floating-point word below, and every write rounds them again. Residual r\ :sub:`0` is only stored. At r\ :sub:`1` (pulse 3) the first sums word is written without a read, from the exact values R0 = \|r\ :sub:`0`\|\ :sup:`2` + \|r\ :sub:`1`\|\ :sup:`2` and R1 = r\ :sub:`1` conj(r\ :sub:`0`). From r\ :sub:`2` on (pulses 5, 7, ...), the stored word is expanded to full precision, the new terms are added exactly, and the result is rounded into a new word.

.. table:: Sums word (64 bits)

   ======  ==========  ===============================================
   Bits    Field       Meaning
   ======  ==========  ===============================================
   63:59   ``exp``     shared exponent e, 0 to 31
   58:40   ``r0``      R0 mantissa, unsigned 19 bits
   39:20   ``r1_re``   Re(R1) mantissa, signed 20 bits
   19:0    ``r1_im``   Im(R1) mantissa, signed 20 bits
   ======  ==========  ===============================================

A field's value is its mantissa times 2\ :sup:`e`. Rounding a full-precision triple (R0, X, Y) into a word works as follows, with ``>>`` an arithmetic shift (floor).

.. code-block:: text

   e     = max(0, bitlength(R0) - 19)
   h     = 2^(e-1) if e > 0 else 0
   r0    = min((R0 + h) >> e, 2^19 - 1)
   r1_re = clamp((X + h) >> e, -2^19, 2^19 - 1)
   r1_im = clamp((Y + h) >> e, -2^19, 2^19 - 1)

Expansion is exact (mantissa shifted left by e). Because \|R1\| is at most R0, the correlation mantissas fit. With residuals of 16 bits R0 stays below 2\ :sup:`35`, so e never exceeds 16. A weak echo keeps full precision. For example a residual of 45 + j45 (about -57 dBFS) over P = 8 gives R0 = 32,400 and e = 0.

Each sample reaches its sums-memory write at most nine cycles after it is captured at the port. The read-to-write distance of each memory is odd, so two samples never meet on one memory port.

Estimator sweep
---------------

Ten cycles after an ensemble ends (counted from the cycle in which its last word, or the word that cut it off, is at the port), the estimator reads the sums memories depth by depth and lane by lane (depth 0 lane 0, depth 0 lane 1, ... depth 255 lane 3), one read per cycle when the result port is not stalled, and emits one estimator word for each read, in the same order. P, the bad mark and the line number of the ensemble travel with its sweep, so register writes made meanwhile do not reach it. With the result port idle, the first word of a sweep is on ``res_valid`` 48 cycles after the cycle in which the ensemble's last word (or the word that cut it off) is at the port, and the others follow one a cycle, except that no word is loaded for the port in the cycle in which an ARM abandons a read-out.

The sweep must end before the lanes need the sums memories again, at the first accepted word of pulse 3 of the next ensemble. At full rate that is 1536 cycles after the last word, and the sweep needs 1024. If the sweep has not finished by then, because the result port was stalled, the reads not yet made are dropped. ``STATUS.OVERRUN`` is set and ``DROP_COUNT`` grows by the number of words not emitted. Words already read are emitted normally. A sweep that is not stalled and is cut off by a first word of pulse 3 that comes t cycles after the swept ensemble's last word (or the word that ended it) has made t - 8 reads (0 to 1024). The sweep start and this cut-off take effect during a stall too.

For each read the estimator computes the following from the word (exp, r0, r1_re, r1_im), using only integer operations. ``>>`` is an arithmetic shift.

.. code-block:: text

   # vectoring CORDIC on (r1_re, r1_im), angle unit 2*pi / 65536
   x, y, z = r1_re, r1_im, 0
   if x < 0 and y >= 0:  x, y, z = y, -x, 16384
   if x < 0 and y < 0:   x, y, z = -y, x, -16384
   for i in 0 .. 14:
       if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + A[i]
       else:       x, y, z = x - (y >> i), y + (x >> i), z - A[i]
   A = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1

   velocity = wrap14((z + 2) >> 2)          # 0 when r1_re = r1_im = 0
   M        = x                             # 1.6468 |R1| / 2^e

   # decorrelation rate, 2^-12 units
   if r0 = 0:  decorrelation = 0
   else:
       q = min(floor(M * C[P] / (r0 * 16)), 16383)
       decorrelation = clamp(4096 - q, -8192, 8191)
   C[2..8] = 79594 59695 53063 49746 47756 46430 45482

wrap14 keeps the low 14 bits as a signed value, so +π (8192) reads as -8192. Velocity is the phase of R1 in units of π/8192 rad. C[P] is round(65536 K P / (P - 1)) with K = 0.607252935 the inverse gain of 15 CORDIC iterations, so q is 4096 \|R1\| P / (R0 (P - 1)). The decorrelation rate is signed, because amplitude changes inside an ensemble can make it slightly negative. For in-phase residual amplitudes 1, 2, 2, 1 (P = 4) it is about -0.067.

The CORDIC works on the bare mantissas with no guard bits, so its error grows as the R1 mantissa shrinks. The table gives the error of this arithmetic against the same formulas in double precision, on the exact sums of weak residuals (384 ensembles a row, random phase steps, amplitude changes of up to 40% per pair and up to 2 LSB of noise). Errors are in output LSB. At these levels the exponent is 0, so the sums are exact and all of the error is the estimator's.

.. table:: Error against double precision for weak residuals

   ===========  ======  =============  =============  ==================  ==================
   Level        Length  Velocity max   Velocity rms   Decorrelation max   Decorrelation rms
   ===========  ======  =============  =============  ==================  ==================
   -50 dBFS     4       3.04           0.50           1.00                0.37
   -50 dBFS     8       24.16          1.41           1.02                0.45
   -50 dBFS     16      2.59           0.48           1.00                0.56
   -57 dBFS     4       3.01           0.93           7.36                2.25
   -57 dBFS     8       4.56           0.58           4.04                0.61
   -57 dBFS     16      4.39           0.63           3.35                0.62
   ===========  ======  =============  =============  ==================  ==================

The 24-LSB point is an almost uncorrelated echo (\|R1\| of 146 against R0 of 21,256). Where the decorrelation is at most 0.5, the velocity error stays below 3.1 LSB. Below about -70 dBFS the results lose their meaning. With L = 4 to 8, a static residual of 1 + j0 gives a velocity of -449 and a decorrelation clamped to -8192. Such depths are still computed exactly as above, and the tests expect these values.

Perfusion
---------

Software arms the perfusion unit after the destruction flash. Arming latches ``DECIMATION`` (D), ``LINES_PER_FRAME`` (N) and ``FRAME_COUNT`` (F), which hold until the read-out ends. Writes to them while armed take effect at the next arm. Arming also drops the pixel updates of an abandoned acquisition and clears both pixel memories, writing zero to one address of each per cycle from the cycle after the ARM takes effect. An ensemble that begins during the clear is summed like any other. Its pixel updates come first, the clear waits in a cycle in which one of them uses a memory, and a word that frame 0 has already written is skipped, so the clear takes at most 512 cycles plus one for each pixel update made meanwhile. A read-out starts only after it. The unit works on the estimator words as they are produced, and stops with them under a stall.

An ensemble is seen by its first estimator word (depth 0, lane 0), which carries its line number. After an arm the unit waits for an ensemble with line 0, which starts frame 0, whether or not the clear has ended. Ensembles with other lines are ignored while it waits, without a line error. A later ensemble that begins before the clear has ended marks the acquisition bad. That needs a stall of several hundred cycles early in the first one's sweep. Later, each ensemble with line 0 starts the next frame. Every ensemble's line must be one more than the previous one (modulo N), and must be below N. An ensemble whose line breaks either rule sets ``STATUS.LINE_ERROR``, and one whose line is N or above is not accumulated. After the last word of line N - 1 of frame F - 1 (depth 255, last lane), or at the first ensemble of frame F if that word never came, the acquisition ends and the read-out starts. The ensemble that starts frame F is not accumulated and does not count in ``STATUS.FRAME``. An ensemble whose first estimator word is produced in the cycle in which an ARM takes effect belongs to the acquisition that the ARM abandons, so its line is still checked for ``STATUS.LINE_ERROR`` and the new acquisition waits for a later ensemble with line 0.

For each lane, the powers of D adjacent depths are summed into a pixel power. G = 256 / D is the number of depth groups, and group g holds depths gD to gD + D - 1.

.. code-block:: text

   R0_full     = r0 << exp                           # from the estimator word
   sum         = R0_full over the D depths of the group
   s           = 11 + log2(D)
   pixel_power = min((sum + 2^(s-1)) >> s, 2^23 - 1)

A group's pixel power is formed at its last depth. A group whose last depth never arrives (the sweep was cut off) is not accumulated, and partial sums are cleared at each ensemble's first word. The pixel word of (line, lane, group) is updated once per frame.

.. code-block:: text

   frame 0:   S0 = pixel_power                  U = pixel_power        (written without a read)
   frame f:   S0 = S0 + pixel_power             U = U + S0 (new S0)

A pixel that frame 0 does not update, because its group was cut off or its line did not come, keeps the zero of the clear, and later frames add to it.

.. table:: Pixel word (64 bits)

   ======  ======  ========================================
   Bits    Field   Meaning
   ======  ======  ========================================
   63:35   S0      sum of pixel power over frames, 29 bits
   34:0    U       sum over frames of S0 after that frame
   ======  ======  ========================================

The pixel memories hold 1024 pixels. Lane bit 0 selects pixel memory 0 or 1, lane bit 1 is address bit 8, and address bits 7:0 are (line G + group) mod 256. So N G must not exceed 256 (N at most D). Larger settings alias pixels onto each other, which the unit does not flag.

The read-out visits pixels in the order line 0 to N - 1, group 0 to G - 1, lane 0 to 3, and emits one perfusion word for each.

.. code-block:: text

   mean  = floor(S0 / F)
   slope = trunc(6 ((F + 1) S0 - 2 U) / (F (F^2 - 1)))    # rounded toward zero
   slope = clamp(slope, -2^22, 2^22 - 1)

This is the least-squares line P(f) = a + b f over f = 1 .. F, with b the slope. For F = 64 and a flat pixel, (F + 1) S0 = 2U and the slope is exactly 0.

Result port
-----------

``res_valid`` and ``res_ready`` form a standard valid/ready handshake. A word is transferred in a cycle where both are high. While ``res_valid`` is high and ``res_ready`` low, ``res_data`` holds. Estimator words have priority over perfusion words, because the sweep has a deadline and the fit can wait. Neither kind is ever lost inside the block, except the perfusion words of a read-out that an ARM abandons. The order among estimator words is the sweep order, the order among perfusion words is the read-out order, and the two kinds interleave in any order.

.. table:: Estimator word (``res_data[63]`` = 0)

   ======  =================  ===============================================
   Bits    Field              Meaning
   ======  =================  ===============================================
   63      ``kind``           0
   62      ``bad``            the ensemble was bad
   61:60   ``lane``           lane
   59:52   ``depth``          depth
   51:38   ``velocity``       phase of R1, signed, π/8192 rad
   37:24   ``decorrelation``  signed, 2\ :sup:`-12`
   23:0    ``power``          R0 as {exp, r0} of the sums word
   ======  =================  ===============================================

.. table:: Perfusion word (``res_data[63]`` = 1)

   ======  ==========  ============================================================
   Bits    Field       Meaning
   ======  ==========  ============================================================
   63      ``kind``    1
   62      ``bad``     a bad ensemble was accumulated, a line error was seen, or a later ensemble began during the pixel clear, in this acquisition. An ensemble counts as accumulated from its first estimator word, even if none of its groups completes
   61:60   ``lane``    lane
   59:54   ``line``    line within the frame
   53:46   ``group``   depth group
   45:23   ``mean``    floor(S0 / F), unsigned
   22:0    ``slope``   signed, pixel power per frame
   ======  ==========  ============================================================

The sink must accept the words of an ensemble within about 1500 cycles of its end, which is about two words in three at full stream rate. A sink that accepts one word in every cycle loses nothing. A slower one loses the tail of each sweep, counted exactly in ``DROP_COUNT``.

Registers
---------

The APB slave has zero wait states except where stated. Addresses are byte addresses. Every register is 32 bits and unused bits read as zero. An access to an unmapped address, or a write of an illegal value, completes with ``apb_pslverr`` high and changes nothing. Reads return 0 then. A setting is legal only when the whole 32-bit value is one of the listed values. ``CONTROL`` takes any value and ignores bits 31:3. A write to a read-only register completes without an error and changes nothing.

.. table:: Register map

   =======  ===================  ======  ==========  ====================================================
   Offset   Name                 Access  Reset       Fields
   =======  ===================  ======  ==========  ====================================================
   0x000    ``ID``               RO      0x43465031  block identifier
   0x004    ``CONTROL``          RW      0           [0] ENABLE, [1] ARM (write 1, reads 0), [2] CLEAR (write 1, reads 0)
   0x008    ``ENSEMBLE_LENGTH``  RW      8           [4:0] pulses, even, 4 to 16
   0x00C    ``DECIMATION``       RW      8           [6:0] depths per pixel, 1, 2, 4, 8, 16, 32 or 64
   0x010    ``LINES_PER_FRAME``  RW      8           [6:0] 1 to 64
   0x014    ``FRAME_COUNT``      RW      16          [6:0] 2 to 64
   0x018    ``STATUS``           RO      0           see below
   0x01C    ``ERROR_COUNT``      RO      0           [15:0] bad and short ensembles, saturating
   0x020    ``DROP_COUNT``       RO      0           [15:0] result words lost to overrun, saturating
   =======  ===================  ======  ==========  ====================================================

.. table:: STATUS

   ======  ================  ==========================================================
   Bits    Field             Meaning
   ======  ================  ==========================================================
   0       ``ENABLED``       the core accepts ensembles
   1       ``ARMED``         perfusion waits for line 0 or is acquiring
   2       ``READOUT``       perfusion read-out in progress, until its last word has been made (the word may still wait in the result FIFO)
   3       ``DONE``          the last read-out has finished, set when its last word has been made (cleared by ARM)
   4       ``OVERRUN``       sticky, a sweep was cut off
   5       ``STREAM_ERROR``  sticky, a bad or short ensemble was seen
   6       ``LINE_ERROR``    sticky, perfusion saw a missing or out-of-range line
   7       ``PENDING``       an ARM or CLEAR has not yet been accepted by the core
   13:8    ``FRAME``         frames started in the current acquisition, saturating at 63, held after the acquisition until the next ARM
   ======  ================  ==========================================================

Configuration and commands reach the core as a snapshot over a free-running handshake between the clocks, and ``STATUS``, ``ERROR_COUNT`` and ``DROP_COUNT`` come back the same way. A register write reaches the core, and a core event reaches these registers, within 16 ``apb_clk`` cycles. The core applies ``ENABLE`` and ``ENSEMBLE_LENGTH`` only between ensembles (an ensemble in progress finishes with its own length), and the perfusion settings at ARM. ARM and CLEAR travel as sequence bits and act exactly once each. A write that sets ARM or CLEAR waits, with ``apb_pready`` low, until every earlier ARM or CLEAR has been accepted by the core, and after a core reset until the core has taken its command baseline (see Resets). ``ARMED``, ``READOUT``, ``DONE`` and ``FRAME`` show an accepted ARM up to 16 ``apb_clk`` cycles after ``PENDING`` has cleared, because the snapshot that clears ``PENDING`` is taken as the core accepts the ARM.

ARM starts a new acquisition and clears ``DONE``. An ARM during an acquisition or a read-out abandons it, and the remaining perfusion words of that read-out are not emitted, including those already waiting in the result FIFO. Only a word that is on ``res_data`` with ``res_valid`` high stays until it is taken. The words of a read-out that has finished (``READOUT`` clear) are all emitted. CLEAR zeroes ``ERROR_COUNT``, ``DROP_COUNT``, ``OVERRUN``, ``STREAM_ERROR`` and ``LINE_ERROR``. It does not touch an acquisition or a read-out. An event in the same cycle as a CLEAR is counted after it.

When several requests meet, the outcome is as follows.

.. table:: Requests that meet

   ====================================================  ==========================================================
   Case                                                  Outcome
   ====================================================  ==========================================================
   APB write during a snapshot transfer                  the register changes at once, the core sees it in the next snapshot
   sweep and a lane on one sums memory                   cannot meet: the sweep is cut off at the lane's pulse 3
   estimator and perfusion words on the result port      estimator first, perfusion waits
   ARM during a read-out                                 read-out abandoned, its words not yet on the port dropped
   accumulator and pixel clear on a pixel memory         the accumulator's access goes ahead and the clear waits a cycle
   CLEAR during counting                                 counters and sticky bits zeroed, counting goes on
   ENSEMBLE_LENGTH written during an ensemble            the ensemble and its sweep keep the old length
   ====================================================  ==========================================================

Resets
------

``rst_n`` and ``apb_rst_n`` are asserted asynchronously and released through a two-stage synchronizer in their own domain. In ``test_mode`` the synchronizers are bypassed.

.. table:: Resets

   =============  ==============  ===================================================================================
   Reset          Minimum length  What it does alone
   =============  ==============  ===================================================================================
   ``rst_n``      4 ``clk``       core logic to its reset state: disabled, no ensemble, no sweep, FIFO empty, counters, sticky bits and ``DONE`` zero, perfusion idle. The stream is ignored and ``res_valid`` is low. The core takes the first snapshot after the reset as its configuration and the next one, which was loaded after the reset, as its command baseline, so no ARM or CLEAR is replayed. From the assertion until that baseline is taken, at most 24 ``apb_clk`` cycles after the release, a write that sets ARM or CLEAR waits with ``apb_pready`` low.
   ``apb_rst_n``  4 ``apb_clk``   registers to their reset values, so the core is disabled and takes the default settings at its next ensemble boundary. ``apb_pready`` is low in reset and stays low after it until the core's command sequence has come back, so the APB side never sends a command the core has already seen. The core's counters and perfusion state are kept.
   =============  ==============  ===================================================================================

An ARM or CLEAR that has not yet been accepted when either reset is asserted is dropped. It is never replayed, and software finds it missing from ``STATUS`` and writes it again. An ARM or CLEAR written while ``rst_n`` is asserted is either acted on once after the release or dropped, and for an ARM ``STATUS`` shows which.
