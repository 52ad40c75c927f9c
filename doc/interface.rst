Interface of lqg_slice
======================

This document gives what is seen at the ports and registers of ``lqg_slice`` in release 2.3. It is complete enough to write a testbench or a model from. Release 2.2 differs in the one point that *Releases of lqg_slice* lists under Release 2.3, releases 1.1 to 2.1 also in the five points listed under Release 2.2, and release 1.0 also reserves the register at 0xB01C. Cycle numbers refer to ``clk`` cycles unless stated. Cycle 0 of a frame is the cycle in which its last slope is on the west pins. A register value that is loaded at the rising edge that starts cycle N is said to be held "in cycle N".

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - bits
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 8 ns
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asserted asynchronously
   * - ``axi_clk``
     - in
     - 1
     - south
     - host clock, 16 ns, rising edges on every second ``clk`` rising edge
   * - ``axi_rst_n``
     - in
     - 1
     - south
     - host interface reset, active low, asserted asynchronously
   * - ``slope_in_valid``, ``slope_in_first``, ``slope_in_last``
     - in
     - 1 each
     - west
     - slope beat qualifiers
   * - ``slope_in_data``
     - in
     - 16
     - west
     - signed slope
   * - ``slope_out_*``
     - out
     - as above
     - east
     - forwarded slope stream
   * - ``cmd_in_valid``, ``cmd_in_first``, ``cmd_in_last``
     - in
     - 1 each
     - west
     - command beat qualifiers
   * - ``cmd_in_data``
     - in
     - 64
     - west
     - four signed 16-bit commands, mode 4j+i in bits 16i+15 to 16i
   * - ``cmd_out_*``
     - out
     - as above
     - east
     - forwarded and own command stream
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - 
     - 
     - south
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - 
     - 
     - south
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 
     - 
     - south
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - 
     - 
     - south
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - 
     - 
     - south
     - read data channel
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - south
     - scan chain ends; ``scan_out`` is 0 in the RTL and is connected when the chains are stitched
   * - ``VDD``, ``VSS``
     - supply
     - 
     - north
     - TopMetal1 pins

Every AXI port is timed on ``axi_clk``. Every slope and command port is timed on ``clk``. The AXI4-Lite signals ``AWPROT`` and ``ARPROT`` are not present, and every access is treated as a data access. Response codes are OKAY (``2'b00``) and SLVERR (``2'b10``). ``BRESP`` and ``RRESP`` carry no other value in any cycle, and each changes only in the cycle in which its valid rises (or when ``axi_rst_n`` clears it to OKAY).

Slope stream
------------

A beat is present when ``slope_in_valid`` is 1. There is no back-pressure. A frame starts with a beat flagged first and ends with a beat flagged last. One beat can carry both flags (a frame of one slope).

Passthrough
~~~~~~~~~~~

The slope stream is forwarded east with a latency of exactly four cycles: a beat on the west pins in cycle t is on the east pins in cycle t+4 with the same flags and data. Beats are forwarded whether or not the slice is enabled. The forwarding latency of every beat is the same, so each copy in the row sees every frame four cycles after its western neighbour.

``slope_out_data`` changes only when a beat is forwarded and holds its last value otherwise. A core reset clears it to 0. ``slope_out_first`` and ``slope_out_last`` are 0 whenever ``slope_out_valid`` is 0.

After a core reset, the slice forwards no slope beat until a beat flagged first arrives. That beat and every later beat are forwarded. This keeps a partial frame, cut by the reset, from reaching the copies further east.

Frame tracking
~~~~~~~~~~~~~~

Frames are tracked whether or not the slice is enabled. Slope j of a frame (j counted from 0) uses word j of every coefficient bank.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - beat on the west pins
     - outcome
   * - first, no frame open
     - a frame opens; the beat is its slope 0
   * - first, a frame open
     - the open frame is dropped (``DROPPED`` + 1) and a new frame opens with this beat
   * - first, while discarding
     - a frame opens, with no count
   * - neither flag, frame open, fewer than 512 slopes so far
     - next slope of the frame
   * - neither flag or last, frame open, 512 slopes so far
     - the frame is dropped (``DROPPED`` + 1); this beat and the beats up to and including the next last are discarded without counting
   * - neither flag or last, no frame open and not discarding
     - stray slope (``STRAY`` + 1), not projected
   * - last, frame open, at most 512 slopes with this one
     - the frame ends in cycle 0; see Frame outcome

``DROPPED`` counts restarts and frames of more than 512 slopes whether or not the frame was taken, and can rise by 2 in one cycle (a restart by a one-slope frame that is itself dropped). A frame is *taken* when ``STATUS.ENABLED`` is 1 in the cycle in which its first slope is in the west input register. Only the slopes of taken frames read the coefficient banks. ``FRAMES``, ``DROPPED`` and ``STRAY`` hold a new count from the third cycle after the beat on the west pins that they count (``FRAMES`` from cycle 3 of the frame), and ``LATE`` from cycle g+4, with g the cycle given under Own beats.

Frame outcome
~~~~~~~~~~~~~

At the end of a frame, in this order of precedence:

1. A frame that was not taken is ignored and not counted.
2. A taken frame that was open in a cycle in which ``STATUS.ENABLED`` was 0 is abandoned and not counted, even if the slice is enabled again by its end.
3. A taken frame that ends while ``STATUS.READY`` is 0 is dropped (``DROPPED`` + 1).
4. A taken frame whose last slope comes less than 128 cycles after the last slope of the previous processed frame (an overrun) is dropped (``DROPPED`` + 1). At 128 cycles the frame is processed.
5. Otherwise the frame is processed: ``FRAMES`` + 1, commands are produced and the states are written back.

Only a processed frame loads the measurement registers. A dropped or abandoned frame produces no command, writes nothing back and leaves the filter states as they were. After a core reset or a new enable there is no previous processed frame, so rule 4 does not apply to the first processed frame.

Command stream
--------------

A command beat carries four 16-bit commands. Beat j of a slice carries the commands of its modes 4j to 4j+3, mode 4j+i in bits 16i+15 to 16i. A processed frame produces eight beats.

Passthrough
~~~~~~~~~~~

Command beats from the west are forwarded east with a latency of exactly four cycles and are never delayed. After a core reset, no command beat is forwarded until a beat flagged first arrives. A forwarded beat keeps its data and flags, except that the last flag of the upstream stream is cleared when this slice appends its own beats after it. ``cmd_out_data`` holds its last value when no beat is sent, and a core reset clears it to 0. ``cmd_out_first`` and ``cmd_out_last`` are 0 whenever ``cmd_out_valid`` is 0.

Own beats
~~~~~~~~~

Every copy has the same latency, so the first beat of the row's stream reaches a copy's west pins in cycle 13 of that copy's frame. For each processed frame:

* **Head.** If no beat flagged first is on the west command pins in cycle 13, the slice heads the stream. Its own beats 0 to 7 are on the east pins in cycles 17 to 24. Beat 0 is flagged first and beat 7 last.
* **Appending.** If a beat flagged first is on the west pins in cycle 13, the slice waits for the upstream beat flagged last. When that beat arrives in cycle c, it is sent east in cycle c+4 with its last flag cleared, and own beats 0 to 7 follow in cycles c+5 to c+12. No own beat is flagged first. Beat 7 is flagged last.
* **Upstream lost.** While it waits, the slice gives up in cycle g, the eighth of 8 consecutive cycles from cycle 14 on in which the west command pins carry no beat, or cycle 80 if no upstream last has arrived by then (a last in cycle 80 is in time). It counts the frame in ``LATE`` and sends its own beats from cycle g+4 on, beat 7 flagged last and none flagged first. A forwarded beat that arrives later keeps its flags.

If own beats of a processed frame are still waiting when the next processed frame is decided (cycle 1), they are discarded. This can only follow a forwarded stream that holds the east output register for about 100 cycles.

An own beat goes out only in a cycle in which no forwarded beat needs the east output register. If a forwarded beat needs it, the own beat waits for the next free cycle, so forwarded beats are never delayed. In a row whose streams are well formed this never happens, because upstream streams have no gaps and own beats follow the upstream last directly.

When one copy gives up in cycle g, the copy east of it has seen an empty west input since cycle g-3 of the first copy and receives the first copy's own beat 0 in cycle g+4, after a gap of 7 cycles. Its own gap limit of 8 is not reached, so it appends to those beats as usual. The row's stream then still ends with one last flag, after the easternmost copy's beats.

Loop latency
~~~~~~~~~~~~

With no upstream commands, the last own beat is on the east pins in cycle 24. A frame of 512 slopes takes 536 cycles from its first slope on the west pins to its last own beat on the east pins, counting both.

The 133 MHz grade of release 2.0 has the same RTL and therefore the same latencies in cycles: passthrough of exactly four cycles on both streams, the last own beat in cycle 24 and 536 cycles for a frame of 512 slopes. At 7.5 ns a cycle is 0.5 ns shorter, so a 512-slope frame takes 4.02 us from its first slope to its last own beat, against 4.288 us at 8 ns.

Address map
-----------

Byte addresses are 16 bits. Bits 1 and 0 of an address are ignored. A memory word is 64 bits wide and occupies eight bytes: the low half (bits 31 to 0) at offset 0 and the high half (bits 63 to 32) at offset 4.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - range
     - contents
     - notes
   * - 0x0000 + 0x1000 b to 0x0FFF + 0x1000 b (b = 0 to 7)
     - coefficient bank b, 512 words
     - word j holds the coefficients of slope j, field i (bits 16i+15 to 16i) for mode 4i+(b mod 4) + 16 (b div 4)
   * - 0x8000 to 0x9FFF
     - unmapped
     - SLVERR
   * - 0xA000 to 0xA7FF
     - gain memory, 256 words
     - mode m at words 4m (a1, a2, b1, b2), 4m+1 (L1 to L4), 4m+2 (K1 to K4), field order as listed from bits 15 to 0 upwards; word 4m+3 reserved
   * - 0xA800 to 0xAFFF
     - state memory, 256 words of 48 bits
     - mode m at words 4m (t1 in bits 23 to 0, t2 in bits 47 to 24), 4m+1 (v1, v2 likewise), 4m+2 (u1 in bits 15 to 0, u2 in bits 31 to 16, bits 47 to 32 zero); word 4m+3 reserved. Bits 63 to 48 read as 0 and are not stored.
   * - 0xB000 to 0xB01F
     - registers
     - see Registers
   * - 0xB020 to 0xFFFF
     - unmapped
     - SLVERR

Reserved words are ordinary memory words: they can be written and read back, and the engine never uses them.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 66

   * - address
     - name
     - access
     - fields
   * - 0xB000
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``: the host's request to run the filter. Other bits read 0 and ignore writes.
   * - 0xB004
     - ``STATUS``
     - RO
     - bit 0 ``ENABLED`` (the filter runs), bit 1 ``BUSY`` (a load, a turnaround or own beats are in progress), bit 2 ``READY`` (the filter context is loaded)
   * - 0xB008
     - ``FRAMES``
     - RO
     - processed frames, 32 bits, wraps
   * - 0xB00C
     - ``DROPPED``
     - RO
     - dropped frames, 16 bits in bits 15 to 0, saturates at 0xFFFF
   * - 0xB010
     - ``STRAY``
     - RO
     - stray slopes, 16 bits, saturates
   * - 0xB014
     - ``LATE``
     - RO
     - frames whose own beats were sent after the upstream was given up, 16 bits, saturates
   * - 0xB018
     - ``MODES``
     - RO
     - the sizing parameter, 32
   * - 0xB01C
     - ``SATURATED``
     - RO
     - own commands that were clamped when rounded to 16 bits, 32 bits, wraps (release 1.1; reserved in release 1.0, where it reads 0)

Every register is cleared by the core reset. A write to a read-only register is answered with SLVERR and changes nothing. A read of any register returns the value held in one ``clk`` cycle between the read handshake and the response, with every bit from that cycle (cycle T+2 under *Transfers* when the slave and the core are idle).

Saturated commands
~~~~~~~~~~~~~~~~~~

This register is new in release 1.1. A command saturates when its value, rounded to 16 bits, lies outside -32768 to 32767 and is clamped to 0x8000 or 0x7FFF. A command whose rounded value is exactly -32768 or 32767 is not clamped and is not counted.

The engine forms own beat j of a processed frame in cycle 16+j, and the count held from cycle 18+j on includes the number of that beat's commands that saturated (0 to 4). The count is taken when the beat is formed, so a beat that waits for the upstream last, or that is discarded later as described under Own beats, is counted all the same. A frame that is dropped, abandoned or not taken forms no beat and adds nothing, and forwarded beats are never counted. A core reset clears the count, and a beat of a frame that the reset cuts is not counted. The count wraps from 0xFFFFFFFF to 0.

A read while own beats are being counted can return any count that was held between the read handshake and the response, and never a value that was not held.

Enable, load and disable
~~~~~~~~~~~~~~~~~~~~~~~~

When ``CTRL.ENABLE`` is 1 and ``STATUS.ENABLED`` is 0, ``ENABLED`` rises in the next cycle and a load starts. The load reads every state and gain word of the 32 modes and computes the first time update. ``BUSY`` is 1 during the load and ``READY`` rises when it ends, within 160 cycles of ``ENABLED``.

When ``CTRL.ENABLE`` is 0 and ``ENABLED`` is 1, ``ENABLED`` falls in the cycle after the first cycle in which ``CTRL.ENABLE`` and ``BUSY`` are both 0, and ``READY`` falls with it. A disable therefore never cuts a turnaround, a write-back or the own beats of a processed frame. A taken frame that is still open when ``ENABLED`` falls is abandoned. While ``ENABLED`` is 1 and ``CTRL.ENABLE`` is 0, ``ENABLED`` stays 1 until ``BUSY`` is 0, even if ``ENABLE`` is set again in between; the slice then stays enabled with no new load.

``BUSY`` is 1 from cycle 1 of a processed frame until its turnaround has ended and its last own beat has left, and during a load.

Turnaround
~~~~~~~~~~

After each processed frame the engine writes the updated states and command history of every mode to the state memory (96 writes) and reads every gain word for the next frame (96 reads), one of each in every cycle from 24 to 119 of the frame. The engine is idle from cycle 126, so ``BUSY`` falls in cycle 126 when the last own beat has left by then, and otherwise in the cycle in which the last own beat is on the east pins. A gain write takes effect at the next turnaround or load that reads its word.

Host access
-----------

Transfers
~~~~~~~~~

The slave handles one transfer at a time. In its idle state ``AWREADY``, ``WREADY`` and ``ARREADY`` are all 1. Every handshake that occurs in the same cycle is accepted. Once a handshake has occurred, ``ARREADY`` is 0 until the transfer has been answered. After a handshake on one write channel, the other write channel keeps its ready at 1 until its own handshake. After a read handshake without a write handshake in the same cycle, ``AWREADY`` and ``WREADY`` are 0 until the read has been answered. When a write and a read are accepted together, the write is performed first. This includes a read whose handshake comes with only one of the two write handshakes: the read is performed after the write, once the write's other handshake has come. The host must therefore complete the write without waiting for the read's response, because a host that holds back the write's other channel until the read data arrives waits for ever. ``BVALID`` and ``RVALID`` stay 1 until their ready is seen. The readies return to 1 in the cycle after every accepted transfer has been answered.

With the slave and the core idle, a transfer whose last handshake is at the ``axi_clk`` edge that starts cycle T is served by the core in cycle T+2. A register read returns the values held in cycle T+2, and a write to ``CTRL`` is held from cycle T+3.

A write whose ``WSTRB`` is not 4'hF is answered with SLVERR and changes nothing.

Memory words through the staging registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave has a write staging register and a read staging register, both on ``axi_clk``, each with a word address and a valid bit.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - access
     - outcome
   * - write, low half
     - the data and the word address are held in the write staging register, which becomes valid. OKAY. The memory is not accessed.
   * - write, high half, write staging valid for the same word
     - the word (this data above the held low half) is written to the memory in one access. OKAY, or SLVERR as listed below. The write staging becomes invalid, except after a ``WSTRB`` other than 4'hF.
   * - write, high half, otherwise
     - SLVERR. Nothing is written and the write staging is unchanged.
   * - read, low half
     - the whole word is read from the memory. Its low half is returned and its high half is held with its word address in the read staging register, which becomes valid. OKAY, or SLVERR as listed below, with data 0 and the read staging invalid.
   * - read, high half, read staging valid for the same word
     - the held high half is returned. OKAY. The memory is not accessed. The read staging stays valid.
   * - read, high half, otherwise
     - SLVERR, data 0.

Because the two staging registers are apart, a read between the two halves of a write does not change the word that is written, and a write between the two halves of a read does not change the word that is read.

Memory arbitration
~~~~~~~~~~~~~~~~~~

The engine has the first claim on every memory.

* A coefficient bank is read by the engine in one cycle for each slope of a taken frame. A host access to the bank is performed in the first cycle in which the engine does not read it. A host write during a frame therefore affects the slopes whose read comes after it; which slope is the first affected is not specified.
* The gain and state memories are used by the engine during a load and a turnaround. A host access is performed in the first cycle in which the engine does not use that memory. A host read of a state word during a write-back returns the whole word either before or after the write-back, never a mix.
* An access that has not been performed after 1,024 ``clk`` cycles of waiting is abandoned and answered with SLVERR. With back-to-back frames of 512 slopes a coefficient bank is never free, so host accesses to the banks end this way.

SLVERR cases
~~~~~~~~~~~~

A transfer is answered with SLVERR and writes no memory or register when:

* its address is unmapped, or it writes a read-only register;
* its ``WSTRB`` is not 4'hF;
* it is a high-half access whose staging register is not valid for the same word;
* it writes the state memory (high half) while ``CTRL.ENABLE`` or ``STATUS.ENABLED`` is 1;
* its memory access waited 1,024 cycles;
* it needs the core and meets a core reset, as given under Resets (a memory write that the core had already performed stays).

A read answered with SLVERR returns data 0.

Resets
------

``rst_n`` resets the core (every slope, command, projection, filter and register function). ``axi_rst_n`` resets the AXI4-Lite slave and its staging registers. Each is asserted asynchronously and released synchronously to its own clock through a two-stage synchronizer. The memories keep their contents through either reset.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - reset
     - minimum length
     - what is seen
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Forwarding stops, every open frame, pending own beat and turnaround is lost, ``CTRL``, ``STATUS`` and the counters are cleared. Beats on the west pins are ignored while ``rst_n`` is 0 and in the first two cycles in which it is 1. The reset clears the AXI readies at the first ``axi_clk`` edge after ``rst_n`` falls, and they rise again within three ``axi_clk`` cycles after the ``rst_n`` pin rises. Until then every transfer that needs the core (a register access, a low-half memory read or a high-half memory write) is answered with SLVERR once all its handshakes have come. This covers the transfer that the core was serving, one held in the slave and one whose last handshake falls on that first edge, and none of them reaches the core in reset. A low-half memory write or a high-half memory read is served by the staging registers as usual. A write that waits for one of its handshakes when the readies fall, and a read accepted with it, are served as usual after the readies rise. The registers that drive every memory's select, write and address take the reset at the first ``clk`` edge after ``rst_n`` falls, not at once, so a memory access taken at that edge or earlier is whole and no other starts until the reset ends. A memory write that had already been performed stays.
   * - ``axi_rst_n``
     - 2 ``axi_clk`` cycles
     - The slave drops any transfer in progress without a response, clears both staging registers and accepts nothing during the reset. Its readies rise again within three ``axi_clk`` cycles after the reset ends. A memory write that the core was serving is either performed in full or not at all. The core, the streams and the filter run on unchanged.

A transfer can start in the first ``axi_clk`` cycle after either reset has ended. It is accepted once the readies are 1.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ports
     - budget
   * - ``slope_*``, ``cmd_*``
     - 2.8 ns input and output delay on ``clk``, minimum 0, against the mean clock arrival
   * - ``axi_*``
     - 7.2 ns input and output delay on ``axi_clk``, minimum 0
   * - ``clk`` and ``axi_clk`` periods
     - 8 ns and 16 ns; in the 133 MHz grade of release 2.0, 7.5 ns and 15 ns, with every budget of this table unchanged in nanoseconds
   * - ``clk`` to ``axi_clk`` at the pins
     - at most 0.20 ns of skew between the two pins, either sign; the crossing paths are closed with this allowance
   * - clock insertion delay
     - 2.2 to 3.0 ns at the slow corner, skew at most 0.6 ns at the slow and fast corners

Slice of 16 modes
-----------------

The slice is delivered with ``MODES`` = 32, as described above. The RTL also builds a slice of 16 modes, which differs in these points:

* Coefficient banks 0 to 3 are built, and field i of a word in bank b holds the coefficient of mode 4i+b. Banks 4 to 7 (0x4000 to 0x7FFF) are unmapped (SLVERR).
* The engine computes modes 0 to 15 in four steps. A processed frame produces four own beats, and beat 3 is flagged last. The head sends them in cycles 17 to 20, and an appending slice in cycles c+5 to c+8.
* ``MODES`` reads 16, and ``SATURATED`` counts the clamps of the 16 own commands of each frame.
* A load and a turnaround read and write the words of modes 0 to 15 alone, and the turnaround's 48 writes and 48 reads run in cycles 24 to 71. The gain and state words of modes 16 to 31 stay in the memories and remain open to the host, and the engine never reads or writes them.
* The give-up rules (8 empty cycles, cycle 80), the 128-cycle minimum between processed frames, the load time and the cycle in which ``BUSY`` falls are unchanged.
