Interface
=========

This note gives what can be seen at the ports and registers of ``drfe``, fully enough to verify the block from it.
All numbers a testbench needs are here, once.
The plan and its derivations are in the specification (``specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_adc``
     - in
     - 1
     -
     - digitizer word clock, 120 MHz nominal, asynchronous to every other clock
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - clk_adc domain reset, active low
   * - ``adc_data``
     - in
     - 32
     - clk_adc
     - digitizer word (two complex samples)
   * - ``adc_valid``
     - in
     - 1
     - clk_adc
     - ``adc_data`` holds a word in this cycle
   * - ``clk_dsp``
     - in
     - 1
     -
     - station-reference clock, 120 MHz
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - clk_dsp domain reset, active low
   * - ``sta_time``
     - in
     - 48
     - clk_dsp
     - station time count, advancing by one every clk_dsp cycle
   * - ``sta_pps``
     - in
     - 1
     - clk_dsp
     - station 1 PPS, a level that rises once a second
   * - ``out_data``
     - out
     - 32
     - clk_dsp
     - output word (two complex samples)
   * - ``out_valid``
     - out
     - 1
     - clk_dsp
     - ``out_data`` holds a new word in this cycle
   * - ``clk_cfg``
     - in
     - 1
     -
     - configuration clock, 60 MHz, rising edges aligned with clk_dsp
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - clk_cfg domain reset, active low
   * - ``s_axi_*``
     - in/out
     -
     - clk_cfg
     - AXI4-Lite slave, 12-bit byte address, 32-bit data, no PROT signals
   * - ``scan_clk``
     - in
     - 1
     -
     - tester clock, 25 MHz, shift and capture of clk_cfg registers
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - chain outputs (low until the chains are stitched)

The AXI4-Lite signals are ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and ``s_axi_rready``.

In functional operation ``test_mode`` and ``scan_en`` are low.
If ``clk_adc`` stops during a pass, the last words before the stop reach the reader only when it runs again, and the reader waits for them.

Samples and words
-----------------

A sample is complex, with 8-bit two's complement I and Q.
A word holds two samples, the earlier one in the low half:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - I of sample 0
   * - 15:8
     - Q of sample 0
   * - 23:16
     - I of sample 1
   * - 31:24
     - Q of sample 1

``out_data`` uses the same layout.

Digitizer stream
----------------

The digitizer sends VDIF data frames (VDIF Data Format Specification, Release 1.1.1, sections 5 and 6) of 1,024 words each: an 8-word header followed by 1,016 payload words.
Only words with ``adc_valid`` high count.
The header fields used are:

.. list-table::
   :header-rows: 1

   * - header word
     - bits
     - field
     - use
   * - 0
     - 31
     - invalid data
     - ignored
   * - 0
     - 30
     - legacy mode
     - must be 0 for a header to be found
   * - 0
     - 29:0
     - seconds from reference epoch, ``s``
     - frame index
   * - 1
     - 23:0
     - data frame number within the second, ``f``
     - frame index
   * - 2
     - 31:29
     - VDIF version
     - must be 0 for a header to be found
   * - 2
     - 23:0
     - data frame length in units of 8 bytes
     - must read 512
   * - 3 to 7
     -
     - channels, bits per sample, thread, station, extended user data
     - ignored

The frame length counts 8-byte units and includes the header, so a frame of 1,024 32-bit words reads 512.
A header that reads 1,024 is not a header.

With 1,024 words per frame at 120 MHz there are 117,187.5 frames per second, so the digitizer numbers its seconds alternately 0 to 117,186 and 0 to 117,187.

The frame index of a header is ``idx = s * 117188 + f`` (48 bits).
Successive frames in one second differ by 1, and frame 0 of a second follows frame 117,187 of the second before with a difference of 1, or frame 117,186 with a difference of 2.

Frame aligner (clk_adc)
~~~~~~~~~~~~~~~~~~~~~~~

The aligner has three states.

* Hunt. Each valid word is tested as word 2 of a header: bits 31:29 read 0, bits 23:0 read 512, and the valid word two words earlier has bit 30 clear. The first word that passes makes the word two earlier a candidate frame start, and the aligner goes to confirm.
  After a data-path restart the first two valid words never pass.
  At any other return to hunt (loss of sync, a failed confirm, a gap or padding) the words before the hunt began count, those received during padding included.
* Confirm. Word 2 of the next frame, 1,024 valid words after the candidate's word 2, must pass the same test. If it does, the aligner tracks, and that frame is the first one handled. If not, it hunts again from the following word.
* Track. Each frame's header is read. If word 2 fails the test, sync is lost, the frame is discarded and the aligner hunts from the following word.

At the end of a header (word 7) in track, the frame is pushed if the header queue has a free entry and the frame buffer has at least 1,016 free words.
Otherwise the whole frame is dropped, nothing of it is written, and the next frame that is pushed carries the loss-before flag.
A pushed frame's 1,016 payload words are written to the buffer in order, one for each valid word.

If ``adc_valid`` stays low for 64 consecutive clk_adc cycles during a payload, the frame is cut off.
The aligner then writes zero words for the rest of that payload, one each clk_adc cycle, so that the buffer holds exactly 1,016 words for each pushed header, and then hunts.
The next frame that is pushed carries the loss-before flag.
Gaps in ``adc_valid`` shorter than 64 cycles do not cut a frame off, but gaps adding up to more than about 16 cycles in one frame still cost the next frame (see Fills).
If ``adc_valid`` stays low for 64 cycles after word 0 of a header, or in confirm, the aligner hunts.
A gap of any length while word 0 of the next frame is awaited is a missing frame, and the aligner keeps tracking.
A loss of sync in track also sets the loss-before flag of the next frame pushed.

Two losses cost more than the frame itself.
After an aligner overflow drop, the next frame is usually taken while its own slot's fill is not yet due, so it is replaced by zeros under rule 4 and the frame after it re-bases.
A cut-off frame's padding overlaps the next frame's header, so sync returns at the third frame and two fills are made.

The frame buffer holds 2,048 words.
A header queue entry holds the frame index, the frame number ``f[16:0]``, the buffer address of the frame's first payload word (11 bits) and the loss-before flag.
The queue has four entries.

Frame reader and time-tag reconciler (clk_dsp)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reader hands frames over to the sample stream, one at a time.
Each handed-over frame or fill adds 2,032 samples (1,016 words) to the stream, in order.
A frame's words are read starting at the address in its queue entry.

The reconciler keeps the expected index ``E``.
After a data-path restart (see Resets) ``E`` is not set, and the first header taken is delivered and sets ``E = idx + 1``.
Each later header, with ``d = idx - E``, takes the first rule that fits:

.. list-table::
   :header-rows: 1

   * - rule
     - case
     - outcome
     - log flags
   * - 1
     - ``d = 0`` unless rule 3's second case fits, or ``d = 1`` with ``f <= 1``, or ``d = 1`` with a spare fill standing and fewer than 4,608 fills since the last header
     - delivered, ``E = idx + 1``, pending jump cancelled
     -
   * - 2
     - a jump to ``J`` is pending, and ``idx - J = 1``, or ``idx - J = 2`` with ``f <= 1``
     - delivered, index re-based, ``E = idx + 1``, pending jump cancelled
     - late and corrupt
   * - 3
     - ``-4 <= d <= -1``, or ``d = 0`` with a spare fill standing, fewer than 4,608 fills since the last header and the header early after a fill (see Fills)
     - dropped as late or duplicate, payload skipped, ``E`` unchanged
     - late
   * - 4
     - any other ``d``
     - dropped as corrupt, payload skipped, 1,016 zero words delivered in its place, ``E = E + 1``, a jump to ``idx`` pending
     - corrupt

The second case of rules 1 and 2 covers seconds of 117,187 frames.
A jump in either direction is taken only when two consecutive headers agree, so one corrupt header costs one frame of zeros and no more, and a new numbering (for example a new reference epoch) is locked to at its second frame.

A skipped payload is released once all its 1,016 words are in the buffer: the read pointer then moves past them in one step.

Fills.
A fill is due when no header is waiting in the queue and ``T >= 1024 * n + 16 + (7 * n >> 6)`` clk_dsp cycles have passed since the last header was taken from the queue, where ``n`` is the number of fills since then plus one.
So the first fill after a received frame comes 1,040 cycles after that frame's header was taken, and each missing frame gets its own fill in its own frame time.
Every header restarts the timer, late ones too, so that a stream that stops for more than 16 cycles and then resumes costs one frame (a fill, then the delayed frame dropped as late) and the timer follows the stream again.
A duplicate header that arrives in the slot of a lost frame therefore delays that frame's fill by one frame time.
A fill delivers 1,016 zero words, takes the frame number of ``E`` (one more than that of the last frame or fill handed over, modulo 2^17, and 0 after 117,187), sets ``E = E + 1``, cancels a pending jump and is logged with the fill flag.
No fill is made before the first header after a data-path restart.

Fills follow the last received frame's time, not each other, so after a gap the reader lags the stream by at most ``16 + 7n/64 + 0.1 n`` cycles for ``n`` missing frames at the Doppler extremes.
Up to about 4,750 missing frames (40.5 ms) every missing frame is filled before the next header arrives, and the buffer's slack covers the lag.
A longer gap costs the first frame after it, which is dropped as corrupt, and from about 4,900 frames it can also cost frames to overflow, and reception then recovers by itself at about 3 cycles a frame (the reader spends about 5 cycles between frames).
A fill for the frame after number 117,186 is numbered 117,187, even in a second that had no such frame, and rule 4's zeros in that place take index 117,187 in the same way.
In a second of 117,187 frames that fill or those zeros stand in for frame 0 of the next second and leave ``E`` one behind the stream.
Either is therefore a spare fill, which stands until the next frame is delivered or until a header comes after 4,608 fills or more.
While it stands, rule 1 takes ``d = 1`` whatever the frame number, and rule 3 drops a header with ``d = 0`` that comes early after a fill, because that fill took the header's frame time.
A header comes early after a fill when it reaches the header queue less than ``1024 * n - 4 - (7 * n >> 6)`` cycles after the last header taken from the queue reached it, with ``n`` as for the fills, that is more than ``4 + (7 * n >> 6)`` cycles ahead of the time at which a frame after the last fill is due.
A header reaches the queue at a fixed latency after its word 7 at ``adc_data``, give or take one or two cycles of crossing jitter, so neither the reader's lag nor a header's wait in the queue moves these times.
So a stream that stops for more than 16 cycles before frame 0 of a second after one of 117,187 frames costs that frame, as it does elsewhere, while frame 0 after a fill for frame 117,187 of a second of 117,188 frames is delivered, also while the reader lags after a dropout.
A delayed frame whose header reaches the queue less than ``4 + (7 * n >> 6)`` cycles ahead of the next frame time, or after that time but before its fill, cannot be told from a frame in that time and is delivered as one, so the stream then carries one frame more.
Before frame 0 of a second after 117,187 frames that is a pause of about 1,020 to 1,040 cycles.
A fill timer that lags by a whole frame leaves ``E`` one behind as well, with one frame time unfilled, and that header keeps the outcome of any lost frame: dropped as corrupt under rule 4, and the next header re-based under rule 2.
Such a lag needs a dropout of more than about 4,750 frames at the fast extreme, so the bound of 4,608 fills leaves room for crossing jitter and for a header that comes early.
A dropout of fewer than 4,608 frames across the end of a second of either length therefore costs only the missing frames, and a longer one that holds frames 0 and 1 of the second after a second of 117,187 frames costs the first frame after it.

Event log
~~~~~~~~~

Every header taken from the queue and every fill writes one 64-bit entry to the log macro, a ring of 256 entries.
Entry ``n`` after a pass start is at log address ``n mod 256``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 16:0
     - frame number ``f[16:0]`` (for a fill, that of ``E`` before it)
   * - 48:17
     - time tag, ``sta_time[31:0]`` in the cycle the header was taken or the fill started
   * - 59:49
     - buffer address of the frame's first payload word (for a fill, the read pointer)
   * - 60
     - fill
   * - 61
     - late
   * - 62
     - corrupt
   * - 63
     - loss before: the queue entry's flag, set when a frame before this one was dropped by the aligner, cut off, or lost to a loss of sync (every header entry carries it, fills never)

Sample stream and resampler (clk_dsp)
-------------------------------------

The sample stream ``x[k]``, ``k = 0, 1, ...``, is the concatenation of the handed-over frames and fills since the last data-path restart.
The resampler produces output pairs ``m = 0, 1, ...``; pair ``m`` is word ``m`` at ``out_data``.
Lane 0 makes sample 0 of each pair and lane 1 sample 1.
``TAPS`` is 4, set in ``drfe_pkg`` (the lanes accept 4 to 8 at the same throughput).

Segment tables
~~~~~~~~~~~~~~

There are two segment tables of 512 64-bit words.
One is live and is read by the polynomial engine.
The other is loading and is written over AXI4-Lite.
A table holds 64 segments of 8 words; segment ``g`` is at words ``8g`` to ``8g + 7``.
No reset clears a table, and a table's content is undefined until it is written, so a pass must not be armed on a table that has not been loaded since power-up.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 15:0
     - segment length ``L`` in pairs; 0 ends the pass
   * - 1
     - 47:0
     - delay first difference ``A1``, signed, in units of 2^-32 sample per pair
   * - 2
     - 47:0
     - delay second difference ``A2``, signed, same unit
   * - 3
     - 47:0
     - delay third difference ``A3``, signed, same unit
   * - 4
     - 31:0
     - phase ``P``, in units of 2^-32 turn
   * - 5
     - 31:0
     - phase first difference ``B1``
   * - 6
     - 31:0
     - phase second difference ``B2``
   * - 7
     - 31:0
     - phase third difference ``B3``

Bits not listed are ignored.
``|a1| < 2^31`` must hold for every pair (less than half a sample per pair).

Polynomial engine
~~~~~~~~~~~~~~~~~

At a data-path restart segment 0 of the live table is loaded.
When a segment is loaded at pair ``m0``: ``a1 = A1``, ``a2 = A2``, ``a3 = A3``, ``ph = P``, ``b1 = B1``, ``b2 = B2``, ``b3 = B3``.
After each pair ``m`` (48-bit and 32-bit wrapping arithmetic):

* ``a1 = a1 + a2``, ``a2 = a2 + a3``
* ``ph = ph + b1``, ``b1 = b1 + b2``, ``b2 = b2 + b3``

After ``L`` pairs the next segment is loaded (segment 0 follows segment 63).
If its length is 0, the pass ends after pair ``m0 + L - 1`` of the segment before.
The last 11 pairs that the engine has stepped through when a pass ends or the data path restarts are not delivered.
A pass ended by a segment of length 0 therefore delivers max(0, ``N`` - 11) pairs, where ``N`` is the sum of its segment lengths, and PAIR_COUNT then reads that number.

For pair ``m`` the engine gives the lane increments ``inc0 = a1`` and ``inc1 = a1 + (a2 >>> 1)``, the even phase ``ph`` and the odd phase ``ph + (b1 >>> 1)``, each with the values that hold for that pair.

Farrow lanes
~~~~~~~~~~~~

Each lane ``l`` has an integer pointer ``q_l`` and a 32-bit fraction ``acc_l``.
At a data-path restart ``q0 = 0``, ``q1 = 1`` and both fractions are 0.
Pair ``m`` interpolates each lane at stream position ``q_l + TAPS/2 - 1 + acc_l / 2^32`` from taps ``x[q_l]`` to ``x[q_l + TAPS - 1]``.
After pair ``m``, ``s = acc_l + inc_l`` as a signed sum, ``c = floor(s / 2^32)`` (which is -1, 0 or 1), ``acc_l = s mod 2^32`` and ``q_l = q_l + 2 + c``.

A lane computes, for I and Q separately, with ``mu = acc_l[31:22]`` (unsigned, 10 bits) and ``C[j][t]`` from the coefficient table:

* ``B_j = sum over t of C[j][t] * x[q_l + t]``, for ``j = 0`` to 3
* ``H3 = B3``
* ``H2 = ((H3 * mu) >>> 10) + B2``
* ``H1 = ((H2 * mu) >>> 10) + B1``
* ``H0 = ((H1 * mu) >>> 10) + B0``
* ``y = sat8((H0 + 128) >>> 8)``

``>>>`` is an arithmetic shift (floor), and ``sat8`` limits to -128 to 127.
No intermediate value overflows 22 signed bits.
The coefficient table for ``TAPS`` = 4 to 8 is generated by ``scripts/farrow_coefficients.py`` into ``doc/coefficients.rst`` and ``rtl/drfe_coefficients_pkg.sv``.

A pair is produced only when the stream holds every tap that both lanes need and the engine has its segment loaded, so the output sequence depends only on the stream, the table and the loop gains, never on timing.

Rotator and residual carrier loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phasor of a phase ``theta`` (32 bits) is ``C = R(127 cos(2 pi k / 1024))`` and ``S = R(127 sin(2 pi k / 1024))`` with ``k = theta[31:22]``, where ``R`` rounds half away from zero.
A sample ``(I, Q)`` is rotated by ``-theta``:

* ``I' = sat8((I * C + Q * S + 64) >>> 7)``
* ``Q' = sat8((Q * C - I * S + 64) >>> 7)``

For pair ``m`` the even sample is rotated by ``ph + n(m)`` and the odd one by ``ph + (b1 >>> 1) + n(m) + v(m)``, where ``n`` is the NCO phase and ``v`` the applied loop frequency.
``out_data`` for pair ``m`` is the rotated pair.

The loop, in 32-bit wrapping arithmetic, with ``Kp = LOOP_GAIN[7:0]`` and ``Ki = LOOP_GAIN[15:8]`` (unsigned):

* ``e(m) = sgn(I'0) * Q'0 + sgn(I'1) * Q'1``, with ``sgn(x) = 1`` for ``x >= 0`` and -1 otherwise
* ``w(m + 1) = w(m) + (e(m) * Ki) << 4``, ``w(0) = 0``
* ``f(m) = w(m + 1) + (e(m) * Kp) << 12``
* ``v(m) = f(m - 11)``, and 0 for ``m < 11``
* ``n(m + 1) = n(m) + 2 v(m)``, ``n(0) = 0``

The error of pair ``m`` first changes the rotation of the odd sample of pair ``m + 11``, so the loop latency is 11 pairs.
With the output running without gaps, that is 11 clk_dsp cycles at ``out_data``, against a limit of 12.
Output gaps fall where the reader waits for a frame, so the latency is measured over a stretch in which ``out_valid`` is high in every cycle from the pair that carries the step to the pair that carries the correction.

The gains scale the error of each pair as it enters the loop filter, which is two pairs behind the pair on ``out_data``.
A ``LOOP_GAIN`` write therefore first scales ``e(p - 2)``, where ``p`` is the pair on ``out_data`` in the first clk_dsp cycle in which ``LOOP_GAIN`` holds the new value.
Likewise ``LOOP_FREQ`` reads ``f(p - 5)`` for the pair ``p`` on ``out_data``.
Both relations count from ``out_data``, so the depth of the lanes does not change them.
The loop state (``w``, ``n``, ``v``) returns to 0 at a data-path restart.

Output
~~~~~~

``out_valid`` is high for one cycle for each pair, and ``out_data`` holds that pair in that cycle and until the next pair.
At full input rate the block delivers 1,016 pairs for every 1,024 clk_dsp cycles, less the Doppler difference, which is 1.984 samples per cycle.

Passes
------

A pass is armed by writing CONTROL.ARM.
It starts in the first clk_dsp cycle in which ``sta_time`` (as registered at the input) is at least the 48-bit arm time.
The compare uses ARM_TIME as it stands, so a write while armed takes effect at once, each half on its own.
At the start the tables swap (the loading table becomes live) and the data path is restarted and released.
The pass ends when the engine loads a segment of length 0, or when CONTROL.STOP is written.
At its end the data path is held restarted until the next pass starts.

.. list-table::
   :header-rows: 1

   * - event
     - state before
     - state after
   * - CONTROL.ARM written
     - idle
     - armed
   * - ``sta_time`` reaches the arm time
     - armed
     - running
   * - segment of length 0, or CONTROL.STOP written
     - running
     - idle
   * - CONTROL.STOP written
     - armed
     - idle

CONTROL.ARM in the armed or running state does nothing.
A CONTROL write with both bits set applies STOP first, then ARM.
If a pass ends in the same cycle as an ARM write reaches clk_dsp, the pass ends first, and the new pass is armed.
If STOP and the start fall in the same cycle, the pass does not start.

While no pass is armed or running, the data-path clocks of both fast domains stop, except for the cycles that a table write needs.
Clocks keep running for the register port, the log port, the crossings and the reset logic.

Registers
---------

Byte addresses, 32-bit registers.
A write of any other address gets SLVERR, as does a read, which returns 0.
``s_axi_wstrb`` is not used: every write writes the whole register.
A write to a read-only register is answered OKAY and changes nothing, and a read of a write-only register returns 0 with OKAY.
Counters reset at a pass start and wrap.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - R
     - 0x44524645
     - block identifier
   * - 0x004
     - CONTROL
     - W
     - 0
     - bit 0 ARM, bit 1 STOP (write 1 to act; reads 0)
   * - 0x008
     - STATUS
     - R
     - 0
     - 1:0 pass state (0 idle, 1 armed, 2 running); 2 aligner tracking, clear from a cut-off until the aligner tracks again; 3 live table
   * - 0x00C
     - ARM_TIME_LO
     - RW
     - 0
     - arm time bits 31:0
   * - 0x010
     - ARM_TIME_HI
     - RW
     - 0
     - 15:0 arm time bits 47:32
   * - 0x014
     - LOOP_GAIN
     - RW
     - 0
     - 7:0 Kp, 15:8 Ki
   * - 0x018
     - TABLE_ADDR
     - RW
     - 0
     - 8:0 word address in the loading table
   * - 0x01C
     - TABLE_DATA_LO
     - RW
     - 0
     - table word bits 31:0, held
   * - 0x020
     - TABLE_DATA_HI
     - W
     - 0
     - table word bits 63:32; the write stores the word at TABLE_ADDR in the loading table and adds 1 to TABLE_ADDR (mod 512)
   * - 0x024
     - LOG_COUNT
     - R
     - 0
     - log entries written since the pass start
   * - 0x028
     - LOG_ADDR
     - RW
     - 0
     - 7:0 log address to read
   * - 0x02C
     - LOG_DATA_LO
     - R
     - 0
     - reads entry LOG_ADDR, returns bits 31:0, and holds bits 63:32 for LOG_DATA_HI
   * - 0x030
     - LOG_DATA_HI
     - R
     - 0
     - bits 63:32 of the entry last read through LOG_DATA_LO
   * - 0x034
     - PPS_TIME_LO
     - R
     - 0
     - ``sta_time[31:0]`` in the cycle ``sta_pps`` was first seen high.
       A ``sta_pps`` already high when ``dsp_rst_n`` is released counts as first seen high in the first cycle after the release inside the block.
       That cycle ends at the third rising clk_dsp edge after ``dsp_rst_n`` rises, or the fourth where the reset synchronizer resolves late.
       PPS capture runs whether or not a pass runs.
   * - 0x038
     - PPS_TIME_HI
     - R
     - 0
     - 15:0 ``sta_time[47:32]`` in that cycle
   * - 0x03C
     - PPS_FRAME
     - R
     - 0
     - 16:0 frame number of the last frame or fill handed over before that cycle, or 0 if none has been handed over since the last data-path restart.
       For a frame replaced by zeros it is the frame number of ``E``.
       A frame or fill counts from 5 cycles after its log time tag.
   * - 0x040
     - FRAME_COUNT
     - R
     - 0
     - 15:0 fills, 31:16 late frames.
       Each half counts the log entries with its flag, so a rule 2 frame counts as late and as corrupt.
   * - 0x044
     - ERROR_COUNT
     - R
     - 0
     - 15:0 corrupt frames, 31:16 loss-before flags, counted as in FRAME_COUNT
   * - 0x048
     - LOOP_FREQ
     - R
     - 0
     - current ``f`` of the loop, 0 while the data path is restarted
   * - 0x04C
     - PAIR_COUNT
     - R
     - 0
     - output pairs since the pass start

Table writes go to the loading table only.
The register port serves one AXI access at a time: the slave accepts a write (``awvalid`` and ``wvalid`` both high) or a read, never both in one cycle, and a write first when both are waiting.
A write is waiting only when both its address and its data are presented. A read presented beside a write address without its data, or write data without its address, is accepted and answered, and the write is accepted once its other half arrives.
Every accepted access completes with OKAY or SLVERR.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - log macro
     - a log entry write and a LOG_DATA_LO read in one cycle
     - the write goes first, the read one cycle later, so a read of the same address returns the new entry
   * - segment tables
     - a table write in the cycle of the pass start
     - the swap goes first, so the word goes to the table that is loading after the swap
   * - segment tables
     - engine reads and table writes
     - never the same table
   * - frame buffer
     - payload write (clk_adc) and read (clk_dsp)
     - never the same word: only words behind the write pointer are read
   * - register port
     - AXI write and read waiting together
     - write first
   * - register port
     - AXI read beside a write address alone or write data alone
     - the read is accepted and answered, and the write waits for its other half
   * - pass state
     - ARM write and pass end in one cycle
     - end first, then armed
   * - pass state
     - STOP write and start in one cycle
     - the pass does not start

Resets
------

Each domain has an active-low reset, asserted asynchronously and released synchronously inside the block.
Every reset must be held low for at least 16 clk_cfg cycles (267 ns, 32 cycles of either fast clock), with all three clocks running.
That covers the two-flop synchronizers that carry each reset's state into the other domains, the clearing of the hand-over on both sides, and the completion of an AXI access cut off by a clk_dsp reset.
After a release, the first AXI access may be presented in the first clk_cfg cycle.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
   * - ``adc_rst_n``
     - Clears the aligner and the write side of the frame buffer, and restarts the data path on the clk_dsp side as well. A running pass keeps running; output resumes with the next frame that is found. Registers, tables and the log keep their contents.
   * - ``dsp_rst_n``
     - Resets every clk_dsp register: the pass is idle, registers take their reset values, table 0 is live, counters clear. The clk_adc side of the hand-over is cleared. The AXI slave holds ``awready``, ``wready`` and ``arready`` low while it lasts, from within 8 ns of its assertion until clk_cfg has seen its release, and an access whose ready it withdrew before the handshake is not answered. An accepted access whose answer clk_cfg has already taken (two clk_cfg cycles after clk_dsp served it) is answered with its result, and any other accepted access is answered with SLVERR.
   * - ``cfg_rst_n``
     - Resets the AXI slave. A register access that reached clk_dsp is finished there and its response is discarded. The pass, registers and data path carry on.

A data-path restart clears the aligner, the frame buffer pointers, the header queue, the reader and reconciler (``E`` not set, no jump pending, no fill timer), the sample window, both lanes' pointers and fractions, the loop state and the pipeline, and loads segment 0 of the live table.
It happens at a pass start, while no pass runs, and on a reset of either fast domain.
Neither side of the hand-over leaves the restart before both fast domains are out of reset.
No port accepts a transfer while the logic behind it is in reset: the frame aligner ignores ``adc_data`` and the AXI slave accepts nothing.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clk_dsp and clk_adc registers
     - clk_cfg registers
   * - func
     - 0
     - 0
     - own clock
     - ``clk_cfg``
   * - shift
     - 1
     - 1
     - ``scan_clk``
     - ``scan_clk``
   * - capture
     - 1
     - 0
     - two pulses of the own clock
     - ``scan_clk``

In test mode each reset port drives its domain's registers directly.
``scan_clk`` must be held low from 100 ns before to 100 ns after any change of ``test_mode`` or ``scan_en``.
That covers the synchronizers that move each root's scan mux (up to about 50 ns on the clk_cfg root, which samples ``test_mode`` on the falling edge of clk_cfg).
In capture, each fast clock's controller issues exactly two full pulses of its own clock, the first of them on the 5th or 6th rising edge of that clock after ``scan_en`` falls at the port, and no other pulse.
It issues none in shift and none at a change of ``scan_en``.
When ``test_mode`` rises, a running fast clock still passes up to four pulses before its gate closes, and they come before the first shift.
