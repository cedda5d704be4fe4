Link units
==========

The link units move completions from the five engine links into the core, credits from the three credit channels into the schedulers, and slots from the schedulers out to the three bonded event links. Each receiver keeps only capture, packing and the write side of one asynchronous FIFO in the clock of its link. Framing, checking and the link monitor run in the core, so every state machine that makes a decision is clocked by the core or by the transmit clock.

Engine link receiver
--------------------

Capture
~~~~~~~

Each of the four lanes goes through a DELAYF and then an IDDRX1F clocked by the forwarded 200 MHz clock (``lane_clk``), both in the lane's I/O cell. The engine centres its data on its clock, but the clock reaches the IDDRX1F through the primary clock network, whose insertion delay is not known, so training sets each lane's DELAYF to put the sampling edges in the middle of its bits (Training, below). At every rising edge the cell presents two symbols, Q0 (sampled on the previous rising edge, the earlier one) and Q1 (sampled on the falling edge after it). Lane L carries bit L of every symbol.

Each lane then passes a bit slip of 0 to 3 bits, set by training, which takes the lane's bits from its own last three bits so that all four lanes present bits of the same symbol. The capture cell feeds a plain register pair and nothing else, and the slip selects from that pair and older copies of it, so the route out of the I/O cell ends in a flip-flop that the placer can put beside the pad. The pair and the slip add two ``lane_clk`` registers to the capture path. With the slip reading the cell directly, engine 4's lane clock missed 200 MHz on seed 3 of the release 3.2 candidate (186.57 MHz, 4.32 ns of routing from the cell to the slip register).

Four captures make one 32-bit word of eight symbols, the oldest in bits [31:28]. The word phase is wherever the counter happens to be after reset. The framer finds the frame offset, so nothing in the engine domain needs to know where a frame starts. A word is written every fourth ``lane_clk`` cycle, 50 M words/s.

We capture 1:2 rather than 1:4 because of the clock dividers. A 1:4 receiver (IDDRX2F) needs an edge clock and a CLKDIVF of its own to make its 100 MHz system clock, and the transmitter needs one more, six in all. The LFE5U-85F has four CLKDIVF, two on each side, and four of the engine links sit on the right side with the two dividers there. The transmitter keeps its 1:4 gearing and uses one CLKDIVF on the left.

Pulse width of IDDRX1F
~~~~~~~~~~~~~~~~~~~~~~

nextpnr does not check the minimum clock pulse width of IDDRX1F. The engine link budget of the interface timing section (doc/spec/io_timing.rst, Pulse width) checks it by hand against the forwarded clock, and it gives the duty cycle that the engine must keep. The same limit is why the 267 MHz out-of-context target of the capture domain applies to its fabric paths only.

Training
~~~~~~~~

Training runs after every reset of the link, including the rejoin that follows a link-down and the release of the core reset, once ``enable`` is high. Until it has ended the framer sees no word. The sequence is in ``link_train``, in the core clock like the framer. Only the pattern check of each lane runs in ``lane_clk`` (``train_check``), because there the lane delivers two bits a cycle and the check is a small counter and a two-bit compare (18 LUT4 and 3 CCU2C in synthesis). In the core it would have to place and compare eight bits of every word.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
     - What happens
   * - request
     - 64 + 144
     - ``train_request`` pulses, and the pause line sends the request when its level has been held for 64 cycles. ``train_sent`` marks its end. LOADN holds every delay at tap 0.
   * - start
     - 181
     - the engine starts its training sequence within 1.5 us of the end of the request
   * - sweep, 128 taps
     - 128 x 50
     - at each tap: a MOVE pulse of 3 cycles on all lanes, 10 cycles to settle, a check of 37 cycles
   * - width check
     - 1
     - every lane must have a window of at least 32 taps
   * - centring
     - 3 + 4 per tap
     - LOADN back to tap 0, then every lane steps up until it reaches its centre
   * - check at the centres
     - 50
     - every lane must pass
   * - phase snapshot and slip
     - about 15 + 37
     - the slips are set from the pattern phases of the four lanes
   * - apply
     - 13
     - the slips reach ``lane_clk``, then ``trained`` rises and the framer hunts

The whole training takes at most 181 + 6,400 + 1 + 3 + 512 + 50 + 52 + 13 = 7,212 core cycles, 80.2 us at 90 MHz after the end of the request, against the 92.16 us of the training sequence. The unit testbench measures 78.1 to 78.8 us, with centres near tap 92.

Pattern check
    Each ``train_check`` follows the lane's position in the 36-bit period. The period has exactly one pair of equal zeros, so every such pair sets the position and the check needs no search. A check starts when the core toggles ``check_clear``. Mismatches count from the first pair of zeros after that, and the lane passes if none follows. The core reads the result 36 cycles after the toggle: the toggle takes up to 5 ``lane_clk`` cycles to reach the flags, the last of them in a start register of each checker's own, the first marker up to 18 more, two periods 36 more, and the result 3 core cycles to return, 338 ns in all against 400 ns. Every passing tap has therefore shown at least two whole periods without an error.

Settling
    A tap change can glitch the lane. The check of a tap starts 10 core cycles (111 ns) after its MOVE pulse has ended, when anything the glitch has spoiled has passed the IDDRX1F, the capture pair, the slip register and the check. The DELAYF settling time is assumed to be below that.

Window search
    For each lane the core keeps the length of the passing run in progress and the widest run so far, with its last tap. A run in progress overtakes the widest only by growing one tap past it, so an equality compare decides it and the first of two equal windows is kept. The centre is the last tap less half the width, rounded down.

Minimum width
    The delay range is 127 x 25 ps = 3.2 ns (tap assumed) and a bit is 2.5 ns, so the range holds at least one whole window. A range that starts inside a window shows only a part of it. With the 1.40 ns window of the interface budget the widest visible window is never narrower than (3.175 - 2.5 + 1.40) / 2 = 1.04 ns, where the cut window at the start and the cut one at the end are equal. The minimum width of 32 taps (0.80 ns) stays below that, so a good lane never fails it. A window narrower than 32 taps fails the training.

Bit slip
    The lanes of one link may end at taps up to 3.2 ns apart and have a skew of their own, so they can sample bits one or more bits apart (review R16). After the check at the centres the engine side copies the pattern positions of all four lanes in the cycle where lane 0 is in the middle of its period, so lanes within 3 bits of lane 0 never wrap around the period. The core scans the 36 positions in order. The lane with the lowest position is furthest behind and keeps slip 0, and every other lane gets the number of bits it is ahead. A spread of more than 3 bits fails the training.

Retry
    A failed width check, a failed check at the centres, a snapshot that does not come back within 255 cycles or a spread above 3 bits fails the attempt. The link waits 32 x 256 core cycles (91 us), so that the engine has finished the training sequence of the failed attempt, and asks again. ``enable`` low stops a training, and the link asks again when ``enable`` returns. It does not retrain a trained link.

The results are the lane registers of the host port. ``lane_status`` carries, for each lane, whether it passed the width check, the window width (8 bits, up to 128), the slip and the centre.

Drift of the trained point
    Training measures the window once. Afterwards the insertion delay of the clock network and the delay of each DELAYF move with temperature and voltage, and they do not move together. We assume (to be measured on the board) that after training the sample point moves against the data by at most 0.25 ns over the operating range. That is 4% of a network delay of about 3 ns plus 4% of a full DELAYF setting of 3.2 ns. Training leaves half the visible window on each side of the sample point, less half a tap.

    .. list-table::
       :header-rows: 1

       * - Window after training
         - Half window less half a tap (ns)
         - Left after 0.25 ns of drift (ns)
       * - whole window of the interface budget, 1.40 ns
         - 0.70 - 0.0125 = 0.69
         - 0.44
       * - narrowest visible window, 1.04 ns
         - 0.52 - 0.0125 = 0.51
         - 0.26
       * - minimum width, 32 taps, 0.80 ns
         - 0.40 - 0.0125 = 0.39
         - 0.14

    A drift beyond the margin puts the sampling edge into the transitions of that lane. Its bits turn random near the edge, frames fail their CRC, and every such frame costs its completion (its flow later skips the number on a gap timeout). When the CRC errors of the last 65,536 core cycles reach LINK_CRC_LIMIT (8 after reset), the link goes down, its waiting flows get their engine-down events, and it retrains at the new conditions. At the default limit a link that drifts out of its window loses at most about 8 completions before it retrains, plus those in the frames that arrive while it drains.

CRC limit
    The window is eight steps of 8,192 core cycles, ended by the ``crc_interval`` pulses of the host port. ``crc_steps`` holds a count for the current step and for each of the seven before it, and ``crc_count`` holds their sum. A pulse shifts the counts, drops the oldest from the sum and starts the new step at 0, or at 1 when the same cycle has a CRC error. A step's count stops at 255. No limit is above 255, so the sum of the stopped counts reaches the limit in the same cycle as the true sum would. When ``crc_count`` is at or above ``crc_limit`` and the limit is not 0, the monitor takes the link down as for a loss of lock, with a ``cnt_link_down`` pulse, and the rejoin that follows brings the training. ``train_host``, from a LINK_TRAIN write, does the same, and it also rejoins a link that is hunting. The rejoin resets the counts with the rest of the link.

    A window of whole steps is 65,536 cycles long at the end of a step and 57,345 just after a pulse, so errors within 57,344 cycles of each other always count together (Engine links, CRC errors and retraining, in the interface document). An exact window of 65,536 cycles would need the time of each counted error, up to 255 of them for the largest limit. The steps cost 64 flip-flops and an 11-bit sum a link, and a count that restarted at fixed intervals would miss eight errors split across a boundary. Against the single interval count of 3808ba4, ``make synth`` of 15ce06d gives 335 flip-flops, 104 LUT4 and 111 CCU2C more for the five links (38,675, 54,944 and 4,571 in all).

Framing
~~~~~~~

A completion frame is 36 symbols and frames are back to back, so a frame starts at one of 36 symbol offsets relative to the word stream. Because 36 is a multiple of four, every frame of one link starts at the same symbol of a word modulo four, at symbol r or r+4. The framer rotates the stream by r symbols once, after which every frame is nine consecutive quads (four symbols) and ends at either the high or the low quad of a word. Extracting a frame is then a 2:1 choice on 144 bits.

The framer keeps a symbol count modulo 36 of the stream and hunts as follows.

* The search looks for the sync byte (``CPL_SYNC``) at each of the eight symbols of a word.
* It takes the first sync at or after the alignment it is due to try next, in the circular order of the 36 alignments. It sets the rotation and the quad count so that a frame starts there.
* Every frame at that alignment is checked: sync byte and CRC-16 over frame[143:16] (CCITT, initial value all ones).
* Four good frames in a row lock the link. A bad frame before lock drops the candidate, and the search resumes one alignment after it.
* Once locked, a bad frame is dropped and counted (``cnt_crc_error``). Four bad frames in a row lose the lock (``cnt_sync_loss``), and the search resumes at the same alignment.

A false sync byte in the data of a frame therefore costs one frame and is not tried again before every other alignment has been. The search cannot loop on a false sync that recurs in every frame. The worst case visits every alignment once, about 36 frames plus the wait for each alignment to come round, under 8 us. The testbench measures 0.54 to 0.59 us from reset to link up with a random offset, including the four frames that lock.

Frames that arrive before the lock, or while the link is down, are not delivered. A good frame of kind ``CPL_TYPE_DATA`` on a locked link that is up is written into the completion FIFO. Idle frames and other kinds are checked and dropped.

The search runs one word ahead of the quad stream, so a candidate found in one word is applied with the next. This keeps the search logic off the path into the frame register. The CRC uses one balanced XOR tree per check bit, computed at elaboration from the serial definition.

Completion FIFO
~~~~~~~~~~~~~~~

The completion FIFO is 512 entries of 54 bits in two DP16KD with a registered output stage, towards ``cpl``, ``cpl_valid`` and ``cpl_ready``. At the full 11.1 M frames/s of one link, 512 entries hold 46 us of traffic, the whole engine-down budget, so a slice that serves no arrival from this link for that long still drops nothing.

``fifo_high`` is asserted while fewer than 96 entries are free. After the pause line rises an engine may still send 64 completions. The other 32 entries cover the frames already in the receiver (the crossing FIFO holds up to two frames and the framer and CRC stages one more) and the registers between ``fifo_high`` and the pause pin. A good frame is dropped only when the FIFO is full, which this mark prevents while the engine obeys its pause line.

Link monitor and rejoin
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - ``link_up``
     - Leaves when
   * - hunt
     - low
     - locked and ``enable`` high: up. ``train_host``: drain
   * - up
     - high
     - ``enable`` low: hunt, quietly. Lock lost, no word for 96 core cycles, the CRC limit or ``train_host``: drain, with a ``cnt_link_down`` pulse
   * - drain
     - low
     - completion FIFO empty: held, with a ``rejoin_req`` pulse
   * - held
     - low
     - only the reset. ``rejoin_req`` pulses again every 65,536 core cycles

The silence limit of 96 core cycles is 1.07 us at 90 MHz. A word normally arrives every 20 ns, so a stopped clock is seen after at most 1.07 us plus the crossing latency of a few cycles. The testbench measures 1.11 to 1.13 us from the last edge of the clock to ``cnt_link_down``, well under the 2 us of the engine-down budget.

The monitor waits for the completion FIFO to drain before it asks for the rejoin, because the rejoin resets the core side and with it the FIFO. It takes the FIFO's empty flag through one register, which keeps the pointer subtraction off the monitor's path, and no completion is written while it drains. Every good completion received before the failure therefore still reaches its slice. The reset controller then resets both sides of the link together. After the reset the link hunts again and comes up after four good frames.

``enable`` low keeps the link down without counting, draining or asking for a rejoin. While ``rst`` is asserted ``cpl_valid`` is low, gated by ``rst`` itself because the synchronous reset clears the output stage one edge late.

Eye scan test mode
~~~~~~~~~~~~~~~~~~

The registers, states and figures of the eye scan are given in the specification (Bring-up and field service, Engine link eye scan). Here we describe how the receiver carries them out.

PRBS checker
    Only one link can be in test mode, so one set of four checkers (``link_prbs``) sits in the core and takes the words of the link under test from its crossing FIFO, eight symbols a word with the oldest in bits [31:28] and lane l in bit l of each symbol. The receiver sends its words (``test_word``, ``test_word_valid``) and a clear at every check start of its training (``test_clear``), and the top level selects the link whose LINK_TEST bit is set. Each checker keeps the last 31 bits of its lane and predicts each of the eight new bits as the XOR of the bits 28 and 31 before it, which for one word all lie in the history. The mismatches are registered, counted and added to a 17-bit count that stops once its top bit is set, and the register bus shows 65,535 while it is set. A word after 31 zeros counts eight. A lane is in sync after eight clean words and drops it at a word with a mismatch. After a clear the checkers skip 16 words, because the FIFO can still hold words sampled while the taps moved, and ``test_busy`` stays set until they have passed. A checker per lane of every link, on ``lane_clk`` with a snapshot copy on each side, took about 2,300 logic cells and the design no longer fitted the device (runs/device-fill-3.0.md).

Entry
    The host port pulses ``train_host`` for a newly set LINK_TEST bit and holds the bit as the level ``test``. The monitor takes the link down, drains and rejoins as for LINK_TRAIN. After the reset ``link_train`` leaves IDLE with ``testing`` set, so ``request_test`` goes with its ``train_request`` and the pause line sends the 208-cycle test request. The request does not clear the window registers, so the lane registers keep the widths of the last training. When ``train_sent`` arrives the delay cells are loaded to tap 0 and centred on the target taps exactly as after a sweep (LOAD and CENTRE), which restores the taps of the last training. After SETTLE cycles the check toggle clears the counts, and four cycles later the first snapshot is asked for. When it is back the link is in TEST_HOLD and ``test_busy`` drops.

Target taps
    ``target`` holds one tap per lane. Centring after a sweep loads it from the centres, and a LANE write in test mode (``tap_write``) sets one lane of it and marks a retap. It has no reset, so it keeps its value through the rejoin into test mode and through an engine domain reset during the test, after which the router sends the test request again and moves the lanes back to the same taps. In TEST_HOLD a retap loads all four cells to tap 0 again and centres them, because the cells share LOADN, and the settle, clear and first snapshot follow as at entry. A write that arrives while the taps move marks a further retap. The lane registers show ``target`` as the tap while the link is in test mode. Their passed bit and slip read 0, because the rejoin clears them.

Status
    ``test_busy`` is registered from ``test`` and the state, and is set from the LINK_TEST write, through the rejoin and every retap, until the link is in TEST_HOLD with no retap waiting. Through the host port it is seen four core cycles after the write that causes it, far less than the next QSPI access takes. ``test_answered`` is set once all four lanes of the shared checkers are in sync since the test began, and the checkers are cleared when a link enters test mode, so a new test never starts from the state of the last one. LINK_TRAIN bits [4:0] do not count a link in test mode as training.

Keeping the link down
    ``trained`` stays low in test mode, so the framer receives no word and cannot lock. The monitor also refuses the step from hunt to up while ``test`` is high. The link therefore counts as down, and ``engine_down`` holds for its flows, for the whole test.

Exit
    When ``test`` falls, ``link_train`` goes to ASK without ``testing`` from any test state after the end of the test request. A test request that is still being sent is allowed to finish, because its ``train_sent`` would otherwise be taken as the end of the training request. The training request follows, the windows are cleared, and the link trains and comes up as after a rejoin.

Counts into the core
    The counts are formed in the core, so no count crosses a clock. The test words cross in the receiver's own FIFO like any other word, and a count read through the host port is a few core cycles old.

A lane that the engine leaves low meets the recurrence, because the all-zero sequence is a PRBS-31 sequence too, so the checkers count eight mismatches for every word that follows 31 zeros.

Size and timing of the eye scan
    We measured commit be039ba against 21824a8 with ``flow/growth.sh`` (each unit alone, synth_ecp5 -nowidelut) and ran ``tests/link/ooc.sh`` on be039ba.

    .. list-table::
       :header-rows: 1

       * - Unit
         - LUT4 before, after
         - Flip-flops before, after
         - DP16KD
       * - engine_rx, one link
         - 1,120, 1,376 (+256)
         - 1,199, 1,589 (+390)
         - 2, 2
       * - host_regs
         - 3,212, 3,592 (+380)
         - 2,637, 3,027 (+390)
         - 8, 8

    With a checker per lane of every link, five receivers grew by 1,280 LUT4 and 1,950 flip-flops and the register bus by 380 LUT4 and 390 flip-flops, most of it four checkers a link, a snapshot copy on each side of the crossing and 20 count registers with their read multiplexer. That design did not fit the device, and the shared checkers replaced it (runs/device-fill-3.0.md). The figures below are those of the per-lane design.

    Out of context (``IOLOGIC = 0``) the receiver synthesizes to 1,369 LUT4, 193 CCU2C, 1,600 flip-flops, 2 DP16KD and 8 LUT RAM. After routing, ``lane_clk`` reaches 295.1 MHz on seed 1 and 300.6 MHz on seed 2 against 267 MHz, and the core clock 156.0 and 149.3 MHz against 120 MHz. The longest path between the two clocks is 2.81 ns from ``lane_clk`` to the core and 1.19 ns back, under the 5 ns bound. ``make synth`` of ccbc871, whose RTL is that of be039ba, gives 57,471 LUT4, 4,970 CCU2C, 41,614 flip-flops and 205 DP16KD for the whole router, against 55,887, 4,776, 39,240 and 205 for the release 2.1 candidate 15127f4, which has the RTL of 21824a8. That is 1,584 LUT4, 194 CCU2C and 2,374 flip-flops more. The design was not placed with the eye scan, so its fill of the device after packing is not known.

Verification of the eye scan
    The committed testbenches do not exercise the test mode yet. ``tb_engine_rx`` and the host testbench tie the new inputs idle and pass unchanged. On be039ba an uncommitted copy of ``tb_engine_rx`` with an engine that answers the test request with PRBS-31 ran the entry, a single flipped bit (counted three times), a scan of lane 1 over every third tap (errors at taps 39 to 57, where the model's setup and hold window lies, and none elsewhere), saturation after 1 ms in the window, an engine reset during the test, a lane held low, and the end of the test with retraining and traffic, on seeds 1 to 3. An uncommitted copy of the host testbench checked the refusals, the pulses and the reads of LINK_TEST, LANE and LANE_ERRORS.

Credit receiver
---------------

The credit clock is not used as a clock. The credit clock line and the four data lines of a channel each go through an IDDRX1F on ``sample_clk``, the 200 MHz output CLKOS3 of PLL A, so every line is sampled on both edges, every 2.5 ns, four samples a bit. Clock and data pass through the same kind of cell on the same clock, and the margin does not depend on the insertion delay of the clock network (Interface timing, Credit channels).

* Each sample passes five more ``sample_clk`` registers (parameter ``CARRY``). The first lets a metastable sample settle. The others carry the samples of the clock line, which enters in bank 1 at the top of the die, to the data lines in bank 4 at the bottom, and the data samples take the same five stages. With three stages one route of release 1.1 placed the first register 4.9 ns of wire from its data pin, and sample_clk missed 200 MHz (185.4 MHz).
* A credit clock edge is the first sample at the new level. At most one edge falls in a pair of samples, because a half period of the credit clock is four samples.
* The DPU centres each symbol on its clock edge, so the data sample taken in the same position as the first new clock sample is the middle of the bit. No further offset is added.
* The edge, its direction and its symbol are registered once before the pairing, so the last carry stage drives one LUT level. Without that register the placer left the last stage 4 ns of wire from the pair registers, and sample_clk reached only 208.42 MHz on one seed of release 2.1's candidate.
* The symbol of a rising edge is held, and the next falling edge closes a pair with the rising symbol in bits [7:4]. The pair is written into the crossing FIFO to the core, one entry every 20 ns.

A 32-bit message is eight symbols, four entries, and may start at any of eight symbol offsets.

In the core every entry closes two 32-bit windows, one ending on each of its symbols, and the check of each window is computed in parallel. Messages arrive every 80 ns, 7.2 core cycles. Good messages enter a four-entry buffer, and ``credit_valid`` pulses at most once in any four core cycles. The buffer takes the bunching of the crossing. It never fills, because the output drains 22.5 M messages/s against 12.5 M/s in.

Message check
~~~~~~~~~~~~~

The check works on the symbols in time order. Symbol j is message bits [31-4j -: 4], and line L carries bit L of every symbol. A 6-bit syndrome starts at zero. For each symbol it is multiplied by x modulo g(x) = x^6 + x^4 + x^2 + 1 = (x + 1)^6, and then the weight of every line that is high in the symbol is added. The sender sets the six check bits (bits 5:0) so that the syndrome of the whole message is 6'h01, the polynomial 1. Exactly one setting does this, because the six check positions have independent syndromes.

.. list-table::
   :header-rows: 1

   * - Line
     - Weight
   * - 0
     - 6'h01, 1
   * - 1
     - 6'h13, x^4 + x + 1
   * - 2
     - 6'h07, x^2 + x + 1
   * - 3
     - 6'h0B, x^3 + x + 1

Written out, the syndrome of a message with bit b(L, j) on line L of symbol j is S = sum of b(L, j) w(L) x^(7-j) modulo g(x). We chose g(x) and the weights for two properties.

* No rotation of a good message is good. x^8 + 1 = (x + 1)^8, so x^8 = 1 modulo g(x), and a message rotated by r symbols has the syndrome x^r S. For x^r = 1, (x + 1)^6 would have to divide x^r + 1. Writing r = m 2^k with m odd, x^r + 1 = (x^m + 1)^(2^k), and x + 1 divides x^m + 1 only once, so x^r + 1 holds x + 1 at most four times for r = 1 to 7. A channel that repeats one message therefore shows a bad message at every wrong offset, whatever the content, and can lock only on its true offset.
* Every error of one, two or three bits is detected. The 32 bit positions have the syndromes x^(7-j) w(L). The four weights lie in the four different orbits of multiplication by x, so these are the 32 distinct polynomials of degree below 6 with an odd number of terms. Two errors never cancel, and any odd number of errors changes the syndrome by a polynomial with an odd number of terms, which is not zero. The code is the extended Hamming code of length 32.

A window that starts r symbols into message A and ends in the next message B has the syndrome x^r (1 + P), where P is the syndrome that the first r symbols of A + B make on their own. It is good only when P = x^(8-r) + 1, so only when A and B differ in their first r symbols. With unrelated contents about one such window in 64 is good, and a wrong lock needs four in a row at one offset. In the idle refresh, with every queue of a channel in turn at one common count, A + B depends on the queue numbers alone. For every channel and every count, 0.9% of the wrong-offset windows are good and never two in a row, so the idle refresh cannot lock wrongly either.

``tests/link/credit_framing.cpp`` checks these claims on the codec that the top-level testbench uses. For all 2^26 contents it packs and unpacks the message and checks that none of its seven rotations is good. It walks the idle refresh of the three channels at all 65,536 counts. As a control it runs the rotation search on messages whose syndrome is (x + 1)^2, which x^4 leaves unchanged, and requires offset 4 to be good for every content and the others for none. The run takes about 20 s.

Lock
~~~~

* While hunting, each of the eight offsets keeps its own run of good messages. The first offset with four good messages in a row locks, so the lock takes four messages once the channel carries them.
* A locked channel keeps its offset. A bad message is dropped and counted (``cnt_check_error``).
* Four bad messages in a row, or 64 core cycles without an entry (the credit clock has stopped), drop the lock and clear every run.

The domain reset of a channel (its DOMAIN_RESET bit) resets that channel alone. Its far side, the edge search, pairing and FIFO write side on ``sample_clk``, and its core side are reset together under the handshake of the reset controller, and ``credit_valid`` is gated by the core-side reset, so no credit leaves a channel in reset. The other two channels and ``sample_clk`` itself run on. The IDDRX1F cells have no reset, since their samples flush in two cycles.

Slot FIFO
---------

Slot builder
~~~~~~~~~~~~

The three scheduler streams are merged round robin, one event a core cycle, 90 M events/s against the 66.7 M/s that the bonded links carry. Each stream keeps its own order. Events fill the slot under construction in arrival order, link 0 first. A full slot (three events) is pushed at once. A partial slot is pushed while the transmitter has at most one slot waiting to be taken, so an event never waits for company while the links are idle. At light load the testbench measures 267 to 399 ns from acceptance in the core to the end of the event's frame at the DPU receiver, against a limit of 500 ns in the testbench.

The slot number is the FIFO write pointer modulo 32. The FIFO has 8 entries, below half the 32 numbers, so the DPU rule that a slot is new when (s - last) mod 32 is in 1 to 15 tells every resent slot from a new one.

Sent report and resend
~~~~~~~~~~~~~~~~~~~~~~

The transmit side holds two pointers. ``taken`` advances when ``event_tx`` loads a slot into its framers (``slot_taken``). ``sent`` follows ``taken`` 12 tx cycles later, through a delay line of the take pulses. From the take to the last symbol of its frames at the pins is at most 9.5 tx cycles (frame register, shift register, five chunks, serializer input register and the ODDRX2F), so the 12 cycles include 2.5 cycles of margin. Only ``sent`` crosses back to the core as the sent report, and only then is the entry freed. ``markers_departed`` counts the close markers of freed entries, so a flow reopens only after its marker has left the pins.

A transmit reset (``tx_arst``) does the following:

* The core keeps its entries and its write pointer.
* ``slot_valid`` drops at once and no slot is taken until the reset ends.
* The delay line is cleared and ``taken`` is reloaded from ``sent``. ``sent`` itself is not reset, so the report seen by the core never moves back.
* After the reset, every slot between ``sent`` and the furthest slot ever taken is sent again, unchanged and under its old number, each with a ``cnt_resend`` pulse. The DPU discards those it had already accepted.

A core reset clears both sides, through a level synchronizer of ``rst`` into the transmit domain. It must last at least four core cycles, so that the transmit pointers are back at zero before the core samples them again.

We give ``slot_taken`` the meaning "the framers have loaded this slot". A transmitter that reported a slot only once its frames had left could not take the next slot in time, since the next frame starts in the same tx cycle as the last symbols of the previous one. The delay line keeps the sent report as late as the pins.

Event link transmitter
----------------------

Nine tx cycles carry two frames of 18 symbols on every link, four symbols a cycle. Frame A starts at phase 0 and frame B halfway through phase 4, on all three links in the same cycle. A slot is taken two cycles before its frame starts, at phases 7 and 2. Each link sends ``EVL_EVENT`` with its event, or ``EVL_FILLER`` with the slot number when the slot has no event for it, and all three send ``EVL_IDLE`` when no slot is waiting. The parity bit makes the 72 bits even.

Each lane has an ODDRX2F with ECLK = ``tx_eclk`` and SCLK = ``tx_clk``. Symbol c of a cycle leaves as D(c), D0 first.

The forwarded clock of each link is an ODDRX2F with the fixed pattern 1010. This puts its edges on the data transitions. A DELAYG of 50 taps then moves it by a quarter of the edge clock period (1.25 ns), to the middle of the bits. The tap count assumes 25 ps a tap, which must be confirmed against the device data before the link is used, and the placement of DELAYG behind ODDRX2F is not yet checked by place and route.

The cadence counter and the shift registers have no reset, so a transmit reset never cuts a frame short. A cut frame could pass the DPU's parity check with part of its event replaced by zeros. From the reset until four frame times after it the framers send all-zero frames, which no offset accepts, so the DPU drops its alignment. Idle frames follow until 64 frame times after the reset, enough for the DPU to lock again, and then slots. The same sequence follows power-up.

The test modes of the maintenance state (Bring-up and field service) replace what the serializers are given, never the cadence.

* While any EVL_TEST bit or LINE_FORCE bit 31 is set, the preamble count is held at zero. No slot is taken on any link, and the framers load all-zero frames.
* Sixteen tx cycles after the request, when the last slot taken before it has passed the pins (the slot FIFO's SENT_DELAY of 12 cycles), the chunk registers take the test data instead of the shift registers. So no slot that is reported sent is ever cut short.
* A link in PRBS mode gives each lane its own x^31 + x^28 + 1 generator, which steps four bits a cycle into D0 to D3. Each bit is the XOR of the bits 28 and 31 before it. Lane l holds the state 2^31 - 1 - l, with the newest bit in bit 0, until the test starts, so its first bit is bit 30 XOR bit 27 of that state. Links not in PRBS mode keep sending all-zero frames.
* LINE_FORCE bit 31 sets every lane of the three links to its register bit, and the clock ODDRX2F takes four copies of the clock bit in place of 1010. It takes precedence over EVL_TEST.
* When the last bit clears, the preamble runs again as after a transmit reset, and slots follow 64 frame times later.

A transmit reset clears the wait of 16 cycles, so the test data resume 16 cycles after the reset ends, and every generator restarts from its seed.

Merge
-----

Each receiver's head completion belongs to one slice by flow tag bit 0. Each slice has its own round-robin arbiter over the five receivers and one output register, so the two slices never contend for one receiver. ``arr`` carries the engine number and the slice-local flow index, flow tag bits [13:1]. ``engine_down`` is ``engine_enable & ~link_up``.

The output register copies a head in the cycle of its grant, and ``cpl_ready`` for that receiver is asserted from a flip-flop in the next cycle, when the relay pops the head. The head does not change between the two cycles, so the transfer is an ordinary valid and ready handshake, but its data have reached ``arr`` one edge before it. The head that is being popped is not granted again, so one receiver gives at most one completion every two core cycles. A link delivers one frame every 90 ns (8.1 core cycles), so this costs no rate. The registered ready keeps the arbiters out of the relays' head enables, which on the release route cost the core clock 0.30 ns (release 1.1) with engine 4's relay on the far side of the die.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Mechanism
     - Synchronizer depth
   * - engine words
     - ``lane_clk``, core
     - 8 x 32 LUT RAM FIFO, Gray pointers of 4 bits
     - write pointer 2 flip-flops into the core, read pointer 3 into ``lane_clk``
   * - training: check start and snapshot request
     - core, ``lane_clk``
     - two toggles
     - 3
   * - training: lane results and snapshot done
     - ``lane_clk``, core
     - four levels, each meaningful alone, and a toggle
     - 2
   * - training: phase snapshot
     - ``lane_clk``, core
     - 24 bits held from the snapshot until the next request, copied in the core after the done toggle
     - none, stable data
   * - training: bit slips
     - core, ``lane_clk``
     - 8 bits that change only while the framer is held, every bit synchronized alone
     - 2
   * - training: DELAYF LOADN and MOVE
     - core, delay cells
     - asynchronous controls, each change followed by a settling time
     - none
   * - test mode level
     - core, ``lane_clk``
     - level, changed only at the entry to test mode and at its end, with the check start and snapshot request
     - 3
   * - credit symbol pairs
     - ``sample_clk``, core
     - 8 x 8 LUT RAM FIFO, Gray pointers of 4 bits
     - 2 each way
   * - slots
     - core, ``tx_clk``
     - 8 x 198 LUT RAM, Gray write pointer of 5 bits
     - 2 into ``tx_clk``
   * - sent report
     - ``tx_clk``, core
     - Gray pointer of 5 bits
     - 2
   * - taken pointer (partial slot rule only)
     - ``tx_clk``, core
     - Gray pointer of 5 bits
     - 2
   * - resend count
     - ``tx_clk``, core
     - toggle, one change per take, takes at least 4 tx cycles apart
     - 2
   * - core reset into the transmit side
     - core, ``tx_clk``
     - level
     - 2
   * - EVL_TEST and LINE_FORCE bits
     - core, ``tx_clk``
     - 19 levels, each synchronized alone. A change may reach two lanes one cycle apart, which neither a static level nor a test that waits 16 cycles notices
     - 2
   * - credit line samples for LINE_RAW
     - ``sample_clk``, core
     - 15 levels, each meaningful alone
     - 2
   * - engine, credit and transmit resets
     - asynchronous, each domain
     - asynchronous assert, synchronous release
     - 3 for ``lane_clk``, 2 for the others

Three flip-flops are used where the destination runs at 200 MHz. Each Gray bus must arrive with a routed skew between its bits below one period of the faster of its two clocks (5 ns for the engine FIFOs, 10 ns for the slot pointers), so that a sample never mixes two pointer values. The write pointers of the receiver FIFOs reset asynchronously, so a rejoin with the link clock stopped still leaves both pointers at zero.

Verification
------------

``tests/link/run.sh`` lints every unit with ``verilator -Wall``, runs four self-checking testbenches with three seeds each and runs the credit framing check.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Covers
   * - ``tb_engine_rx``
     - bit-level engine model with a drifting clock (about 0.2%), a random symbol offset, a clock insertion delay and a skew per lane, which decodes the retrain request on the pause line and answers with the training sequence. Training at power-on and after every rejoin, ending before the sequence does. Back-to-back traffic, single CRC errors, four bad frames, loss of clock with drain, rejoin and training, reset mid-traffic with a data frame at reset release and false sync bytes while hunting, ``enable`` (no retrain), the pause mark (no false request). Lane skews up to a third of a bit with one lane half a bit late, at clock delays of 1.1 ns, 3.7 ns and a random one up to 5 ns, with the slip of every lane checked against the bit its centre samples. A lane with 1.4 ns of edge jitter whose window is too narrow, which fails the training, shows in its registers and trains on the retry once the jitter is gone. The CRC limit at 0, 7 errors, and the eighth error taking the link down with one retrain, the first two parts each after eight ``crc_interval`` steps so that no earlier error is in the window
   * - ``tb_credit_rx``
     - bit-level line driver with a drifting clock, each data line moved by up to 1.5 ns towards the clock edge from either side at random, symbol by symbol, the clock line 0.2 ns late for the sample_clk skew between the cells, a random phase against ``sample_clk`` at every start of the clock (129 starts a run), random offset, check errors, lock loss, reset mid-traffic with a message at reset release, credit clock stopped, spacing of at least four cycles. Sixteen constant messages are each repeated from all eight symbol offsets, and every lock must land on the true offset and deliver the message. They are six corner contents, six random contents with a rotation that a CRC-6 check (x^6 + x + 1 over bits 31:6) would accept, and four random contents.
   * - ``tb_slot_tx``
     - slot FIFO and transmitter with the ODDRX2F and DELAYG models, a bit-level DPU receiver per link that hunts, deskews by slot number and discards duplicates, light-load latency, full bonded rate (653 events in 10 us, 98% of 66.7 M/s), three transmit resets mid-traffic, per-stream order, no slot taken in reset, ``markers_departed``
   * - ``tb_merge``
     - a scoreboard that keeps every completion accepted outside reset under its slice and engine and matches every arrival against the oldest one of its engine on its slice (engine, flow index, seq, status and data), with none left at the end of a test. A popped head must already be in ``arr`` of its slice, and no receiver is ready in two cycles in a row. While all five engines offer and both slices are ready, two transfers of one engine are at most 6 cycles apart. Per-engine order, head waits of at most 40 cycles, reset mid-traffic, a grant in the first cycle after every reset, ``engine_down``

Every testbench passes with seeds 1 to 3, and the run takes about two minutes. The IDDRX1F model gives a random bit for a change inside the cell's setup and hold window (0.305 and 0.197 ns). The data lines of ``tb_credit_rx`` move by up to 1.5 ns, the DPU's 1.0 ns and the board's 0.5 ns of the credit budget, against a limit of 5.0 - 2.5 - 0.502 = 2.0 ns on a sample clock without skew or spacing error. On commit 24754a0 a copy with 1.9 ns passes seeds 1 to 3, and one with 2.1 ns fails all three (106, 1 and 241 errors). The clock line also reaches its cell 0.2 ns late, which stands for the skew of ``sample_clk`` between the clock line's cell and the data cells. The two are the same to the cells, since only the time of each line against its own samples counts, and the late direction is the binding one. With the skew the lines use 1.7 ns of the 2.0 ns, which leaves the 0.298 ns of the budget's margin and sample spacing error. ``+cell_skew=<ps>`` sets the skew. On the RTL of commit 15ce06d the bench passes seeds 1 to 3 at 0, 200, 400 and 500 ps and fails all three at 600 ps (30, 30 and 320 errors), 800 and 1,000 ps.

When the window was added, ``tb_credit_rx`` failed seeds 1 to 3 (28 errors on seed 1), although every line stayed inside that limit. A data line that changed exactly on a rising edge of ``sample_clk`` also spoiled the sample taken one period earlier, because Verilator ran the model's update of its last rising-edge time before the hold check and the Q0 output took the spoiled bit afterwards. The model now presents Q0 from a copy taken on the falling edge, and the receiver RTL is unchanged. A second script (``tests/link/mutants.sh``) plants fifteen faults in copies of the units and runs each against its testbench on seed 1. The faults are a CRC check removed, a slow silence limit, a rejoin without drain, a minimum window width of 8 taps, slips reversed, the credit check removed, no resend after a transmit reset, odd frame parity and a wrong slice. Six more break the merge's contract: a taken head granted again, a pop in the grant cycle and again from the flop, a combinational ``cpl_ready`` as before the taken flops, ``cpl_ready`` without its reset gate, a fixed-priority arbiter and taken flops set by the reset. Every one builds and makes its testbench fail, and a fault that does not build counts as missed. The combinational ``cpl_ready`` moves no data wrongly, so the scoreboard passes it, and it is caught by the check that a popped head is already in ``arr``. The fixed priority leaves engine 4 gaps of up to 60 cycles and a head wait of 99 cycles.

The gap bound of ``tb_merge`` follows from the arbitration. An engine offers its next head in the cycle after a pop, at most the four other receivers of its slice are granted before it, one a cycle, and its pop follows in the cycle after its grant. On seeds 1 to 3 (commit 2270350) every engine made 0.332 to 0.346 transfers a cycle over the 1,800 cycles of full load, 30 to 31 M/s at 90 MHz against the 11.1 M/s of a link. The widest gap was 6 cycles, and no head waited more than 15 cycles in the whole first test.

The testbench counts no handshake while ``rst`` is asserted, and fails if ``cpl_ready`` is asserted then. The taken flops clear one edge after the synchronous reset, so ``cpl_ready`` is gated by ``rst`` as ``arr_valid`` is. Before the gate, a probe in a copy of the testbench saw a head popped in the first cycle of a reset once each on seeds 1 and 2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock, target
     - Achieved (post-route)
     - LUT
     - FF
     - RAM
   * - engine_rx
     - core 120 MHz, ``lane_clk`` 267 MHz
     - 151.7 MHz, 325.5 MHz
     - 1536
     - 1043
     - 2 DP16KD, 8 LUT RAM
   * - credit_rx
     - core 120 MHz, ``sample_clk`` 267 MHz
     - 158.8 MHz, 377.9 MHz
     - 265
     - 277
     - 9 LUT RAM
   * - slot_fifo
     - core 120 MHz, ``tx_clk`` 133 MHz
     - 136.0 MHz, 188.0 MHz
     - 1086
     - 313
     - 51 LUT RAM
   * - event_tx
     - ``tx_clk`` 133 MHz
     - 208.2 MHz
     - 514
     - 530
     - none
   * - merge
     - core 120 MHz
     - 173.1 MHz
     - 644
     - 124
     - none

Training added 521 logic cells and 304 flip-flops to each receiver (engine_rx was 1,015 and 739 before, commit ba6b6e7), far above the estimate of about 150 LUTs. Of the 1,090 LUT4 and 128 CCU2C of synthesis, ``link_train`` takes about 250 LUT4 and 43 CCU2C and the four ``train_check`` about 72 LUT4 and 12 CCU2C. The rest is the bit slip, the CRC limit and the framer gating. A window search shared by the four lanes in turn would save most of the per-lane counters and compares of ``link_train``. The whole design packs at 76,720 of 83,640 logic cells (91.7%, against 88.0% in release 1.0), see runs/link-ooc.md.

The ECP5 primitives are simulated by the behavioural models in ``sim/ecp5/ecp5_io.sv``. The IDDRX1F model gives a random bit for a data change less than 0.305 ns before or 0.197 ns after a sampling edge, the setup and hold of the capture cell (Interface timing). The DELAYF model delays by 25 ps a tap, the assumed figure, follows LOADN, MOVE and DIRECTION and raises CFLAG at the end of the range. Out-of-context timing runs replace the I/O cells by fabric flip-flops (parameter ``IOLOGIC = 0``), because nextpnr places IDDRX1F and ODDRX2F only next to a pad.
