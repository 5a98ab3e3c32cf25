.. ====================================================================
.. interface.rst : ports, registers and access rules
.. ====================================================================

###########################
tantalite-vrx interface
###########################

1 Ports of vrx_slice
====================

All signal ports lie on the two short edges. The table lists them by
interface.

=====================  ====  =====  =====  ============================================
Port                   Dir   Width  Edge   Description
=====================  ====  =====  =====  ============================================
``core_clk``           in    1      west   Core clock, 88.32 MHz
``core_rst_n``         in    1      west   Core reset, asynchronous, active low
``rx_valid``           in    1      west   Tone vector valid
``rx_data``            in    168    west   Six complex samples, mode k at 28(k-1)
``frm_symbol``         in    1      west   Symbol strobe, 8 cycles before tone 0
``frm_sync``           in    1      west   Symbol is a sync symbol (with ``frm_symbol``)
``frm_idle``           in    1      west   Symbol is idle (with ``frm_symbol``)
``ahb_hclk``           in    1      west   AHB-Lite clock, 50 MHz
``ahb_hresetn``        in    1      west   AHB-Lite reset, active low
``ahb_hsel``           in    1      west   Slave select
``ahb_haddr``          in    20     west   Byte address
``ahb_htrans``         in    2      west   Transfer type
``ahb_hwrite``         in    1      west   Write
``ahb_hsize``          in    3      west   Transfer size, word only
``ahb_hready``         in    1      west   Bus ready
``ahb_hwdata``         in    32     west   Write data
``ahb_hrdata``         out   32     west   Read data
``ahb_hreadyout``      out   1      west   Slave ready
``ahb_hresp``          out   1      west   Response, 1 is ERROR
``scan_en``            in    1      west   Scan shift enable and clock-gate test enable
``test_mode``          in    1      west   Bypasses the reset synchronizers
``scan_in``            in    8      west   Core-clock scan chains
``scan_ahb_in``        in    1      west   AHB-clock scan chain
``scan_ahb_out``       out   1      west   AHB-clock scan chain
``dec_valid``          out   1      east   Decision vector valid, one cycle per tone
``dec_first``          out   1      east   Tone 0 of a symbol
``dec_sync``           out   1      east   Tone of a sync symbol
``dec_tone``           out   8      east   Tone index
``dec_data``           out   72     east   Decisions, mode k at 12(k-1)
``scan_out``           out   8      east   Core-clock scan chains
=====================  ====  =====  =====  ============================================

All outputs are driven from registers, except ``ahb_hreadyout`` and
``ahb_hresp``, which pass through one gate after their registers. ``dec_*``
are 0 while ``dec_valid`` is 0. ``ahb_hrdata`` is 0 outside the data phase
of a read.

2 Ports of vrx_tile
===================

Every west pin and its east twin lie on the same Metal3 track. The table
lists the pairs.

=====================  ===================  =====  ==================================
West pin               East pin             Width  Description
=====================  ===================  =====  ==================================
``smp_in_valid``       ``smp_out_valid``    1      Sample bus valid
``smp_in_first``       ``smp_out_first``    1      Tone 0 of a symbol
``smp_in_sync``        ``smp_out_sync``     1      Sync symbol
``smp_in_tone``        ``smp_out_tone``     8      Tone index
``smp_in_bits``        ``smp_out_bits``     24     Bit loading, mode k at 4(k-1)
``smp_in_data``        ``smp_out_data``     168    Samples, mode k at 28(k-1)
``cof_in_valid``       ``cof_out_valid``    1      Frame cycle valid
``cof_in_slot``        ``cof_out_slot``     4      Cycle within the frame
``cof_in_data``        ``cof_out_data``     256    Column and factor fields
``dcn_in_strobe``      ``dcn_out_strobe``   6      Decision slot strobes
``dcn_in_data``        ``dcn_out_data``     72     Decision slots
``err_out_strobe``     ``err_in_strobe``    6      Error slot strobes (flow west)
``err_out_data``       ``err_in_data``      96     Error slots (flow west)
``scan_in``            ``scan_out``         8      Scan chain segment
=====================  ===================  =====  ==================================

The north edge carries ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``
and ``tile_mode[2:0]``, the tile's mode from 1 to 6, tied by the top.
Every output is driven by a bus register.

3 AHB-Lite slave
================

The slave decodes 64 bytes from address 0. Only word transfers
(``ahb_hsize`` = 2) to word-aligned addresses are supported. A transfer of
another size, to an unaligned address, or to an address of 0x40 or above
receives a two-cycle ERROR response and has no effect, and so does a
transfer to 0x18 or 0x1C, which hold no register. Writes to read-only
registers are ignored. IDLE and BUSY transfers receive a
zero-wait OKAY.

Every register lives in the core domain and is reached through a request and
acknowledge handshake. ``ahb_hreadyout`` is low for at most 8 ``ahb_hclk``
cycles of each transfer, or for up to 8 cycles more for a transfer that
starts within 8 cycles after ``ahb_hresetn`` is released. While
``STATUS.core_ready`` is 0 every transfer receives ERROR.

4 Registers
===========

The table gives the register map. Reserved bits read 0 and ignore writes.
A field without a stated reset value resets to 0.

=======  ==============  ===========  ============================================================
Offset   Name            Access       Fields
=======  ==============  ===========  ============================================================
0x00     ``ID``          RO           0x56525801
0x04     ``STATUS``      mixed        0 ``core_ready`` RO, 1 ``drop`` W1C, 2 ``sym_early`` W1C,
                                      3 ``mem_done`` RO, 4 ``mem_overrun`` W1C, 5 ``upd_busy`` RO,
                                      6 ``upd_done`` W1C
0x08     ``DROP_COUNT``  RW           15:0 dropped vectors, saturating. A write clears it
0x0C     ``ACC_CTRL``    RW           0 ``enable``, 1 ``clear_count`` (write 1, reads 0),
                                      6:4 ``column`` (reset 2), 15:8 ``sync_count`` RO
0x10     ``UPD_CTRL``    RW           0 ``start`` (write 1, reads 0), 6:4 ``column`` (reset 2),
                                      11:8 ``gain`` (reset 4)
0x14     ``UPD_STATUS``  RO           0 ``busy``, 15:8 ``next_tone``
0x20     ``MEM_ADDR``    RW           10:0 ``word``, 14:12 ``ram``, 15 ``stream``
0x24     ``MEM_WDATA0``  RW           Write data bits 31:0
0x28     ``MEM_WDATA1``  RW           Write data bits 63:32
0x2C     ``MEM_MASK0``   RW           Write mask bits 31:0, a 1 writes the bit (reset all ones)
0x30     ``MEM_MASK1``   RW           Write mask bits 63:32, a 1 writes the bit (reset all ones)
0x34     ``MEM_CMD``     WO, reads 0  0 ``write`` (1) or read (0), 1 ``increment``
0x38     ``MEM_RDATA0``  RO           Read data bits 31:0, unchanged by a write access
0x3C     ``MEM_RDATA1``  RO           Read data bits 63:32, unchanged by a write access
=======  ==============  ===========  ============================================================

``STATUS.upd_busy`` and ``UPD_STATUS.busy`` are 1 from the start of an update
round, while the round is still pending too, until it ends. They fall one
``core_clk`` cycle before the end sets ``STATUS.upd_done``.
``UPD_STATUS.next_tone`` is the tone of the round's next burst, or of the
burst in progress, and 0 when no round is pending or running.

``MEM_ADDR.ram`` selects ``cof_ram0`` to ``cof_ram3`` (0 to 3), ``err_ram0``
to ``err_ram2`` (4 to 6) or ``bits_ram`` (7). The small RAMs use
``word[7:0]`` and the low 48 or 32 bits of the data and mask registers. Read
data above a RAM's width is 0.

A write to ``MEM_CMD`` starts one access with the address, data and mask
that the registers hold at that moment and clears ``STATUS.mem_done``. The
access is performed in the first cycle in which no owner of higher priority
uses the RAM. ``STATUS.mem_done`` is then set, read data is in
``MEM_RDATA0`` and ``MEM_RDATA1``, and with ``increment`` set
``MEM_ADDR.word`` advances by one. With ``MEM_ADDR.stream`` set, a write to
``MEM_WDATA1`` also starts a write access with ``increment``, so a RAM is
loaded with two transfers per word.

5 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one address
or resource.

===========================================================================  ===============================================================
Case                                                                         Outcome
===========================================================================  ===============================================================
Feeder, update engine and host on one coefficient RAM                        Feeder first, then engine, then host. The host's access waits
Accumulator, update engine and host on one error RAM                         Accumulator first, then engine, then host
Host access requested while the previous one is pending                      The new command is dropped and ``STATUS.mem_overrun`` is set
Host write to ``MEM_ADDR`` while an access with increment is pending         The increment acts on the word that ``MEM_ADDR`` holds when the
                                                                             access completes. The order of the two is free
Host write and update write to bits of one word                              Each writes only its masked bits. Where both write the same
                                                                             bits the later write wins, and the order is free
Host write to feedforward bits during an update round                        Kept, because the engine writes only factor bits
Host write and accumulator write to one error sum                            The later write wins, and the order is free
``UPD_CTRL.start`` while a round is pending or running                       Ignored
Write to ``ACC_CTRL`` or ``UPD_CTRL`` during a round                         A round uses the column and gain written with its start.
                                                                             ``ACC_CTRL.enable`` and ``column`` act from the first sync
                                                                             symbol after the round
AHB transfer while the core domain is in reset                               ERROR, no effect
Transfer waiting when the core reset is asserted                             ERROR. A RAM write it started may or may not take place. A
                                                                             transfer whose OKAY is already driven completes OKAY
Host RAM access pending when the core reset is asserted, its transfer ended  It may or may not take place
AHB reset during a transfer                                                  The transfer is completed intact or cancelled, never partial
                                                                             or repeated
Transfer within 8 cycles after ``ahb_hresetn`` release                       Wait states until ``core_ready``, ERROR if it is still 0
``rx_valid`` during a core reset or before ``frm_symbol``                    Dropped and counted once the core is out of reset
===========================================================================  ===============================================================
