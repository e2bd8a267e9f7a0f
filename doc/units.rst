Cribyn-EID units
================

This page lists the ports between the units, so that each unit can be built
and tested on its own. All units run on ``clk`` with an active-low synchronous
reset ``rst_n`` unless the table says otherwise. Buses of several entries are
flattened with entry 0 in the lowest bits.

Wrappers
--------

================== ===================================================================
Module             Ports
================== ===================================================================
eid_sram_256x128   ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``,
                   ``rdata[127:0]``. Wraps ``fakeram_256x128``. ``rdata`` is valid in
                   the cycle after a read with ``ce`` high and ``we`` low, and holds
                   while ``ce`` is low.
eid_sync           parameter ``WIDTH`` (1), ``RESET_VALUE`` (0); ``clk``, ``rst_n``,
                   ``d``, ``q``. Two flops per bit.
eid_reset_sync     ``clk``, ``rst_n_in`` (asynchronous), ``test_mode``, ``rst_n_out``.
                   Three flops with asynchronous reset and synchronous release;
                   ``test_mode`` passes ``rst_n_in`` straight through.
eid_clock_gate     ``clk``, ``enable``, ``test_enable``, ``gated_clk``. Wraps
                   ``ICGx1_ASAP7_75t_L`` (``CLK``, ``ENA``, ``SE``, ``GCLK``).
eid_bus_stage      ``clk``, ``in_valid``, ``in_data[255:0]``, ``out_valid``,
                   ``out_data[255:0]``. One flop stage without reset.
================== ===================================================================

The simulation model of ``fakeram_256x128`` (tb/fakeram_256x128.sv) replaces
the addressed word on a write, returns the old word on ``rd_out`` in a write
cycle, holds ``rd_out`` while ``ce_in`` is low and starts with every word
unknown.

Tile
----

``eid_tile`` registers its south inputs, forms ``test_enable = scan_en |
test_mode`` for its clock gates, and holds these units.

================== ===================================================================
Module             Ports
================== ===================================================================
eid_ring_accum     ``win_valid``, ``win_data[127:0]``, ``seed_valid``,
                   ``seed_param[18:0]`` (registered tile inputs); ``ready`` (drives the
                   tile's ``tile_ready`` register); ``sums_valid``, ``sums_ready``,
                   ``ring_sums[419:0]`` (sum i in bits ``21i+20:21i``),
                   ``energy[23:0]``, ``seed_tag[12:0]``, ``eta_bin[1:0]``.
                   ``test_enable``.
eid_backend        ``sums_valid``, ``sums_ready``, ``ring_sums``, ``energy``,
                   ``seed_tag``, ``eta_bin`` (from eid_ring_accum);
                   ``cfg_et_bound[47:0]``; ``wgt_req``, ``wgt_bin[3:0]`` (to the
                   tile's output registers or driving them); ``wgt_valid``,
                   ``wgt_data[127:0]`` (registered tile inputs); ``res_valid``,
                   ``res_ready``, ``res_data[31:0]``; ``test_enable``. Parameter
                   ``LANES`` (8, 16 or 24).
eid_result_stage   ``own_valid``, ``own_ready``, ``own_data[31:0]`` (from the back
                   end, into the two-entry queue); ``res_in_valid``,
                   ``res_in_data[31:0]`` (tile ports, unregistered);
                   ``res_out_valid``, ``res_out_data[31:0]`` (the west-edge flop,
                   driving the tile ports).
eid_bus_stage      as above, at the east edge.
================== ===================================================================

Top
---

``eid_top`` holds the reset synchronizers, the per-tile reset pipelines (two
flops each), the per-tile strip registers of ``cfg_et_bound``, the ten SRAMs and
these units.

================== ===================================================================
Module             Ports
================== ===================================================================
eid_feeder         ``accept_enable`` (enabled, loaded and out of reset); ``cs_valid``,
                   ``cs_sof``, ``cs_event[3:0]``, ``cs_data[255:0]``, ``cs_ready``;
                   ``wr_valid[7:0]``, ``wr_addr[63:0]`` (8 bits per tile),
                   ``wr_data[127:0]``; ``half_held[1:0]``, ``half_complete[1:0]``,
                   ``half_event[7:0]`` (4 bits per half), ``event_start``,
                   ``event_half``, ``event_number[3:0]`` (an event starts in
                   that half this cycle); ``half_close[1:0]`` (one-cycle pulses),
                   ``half_in_use[1:0]``; ``cnt_events[31:0]``,
                   ``cnt_discarded[31:0]``.
eid_seed_fifo      ``accept_enable``; ``seed_valid``, ``seed_data[24:0]``,
                   ``seed_ready``; ``head_valid``, ``head_data[24:0]``, ``pop``.
eid_dispatch       ``head_valid``, ``head_data[24:0]``, ``pop``; ``half_held``,
                   ``half_complete``, ``half_event``, ``event_start``,
                   ``event_half``, ``event_number``; ``half_close[1:0]``;
                   ``half_in_use[1:0]``
                   (queued entries and busy readers); ``tile_ready[7:0]`` (strip
                   copies from the readers); ``start[7:0]``,
                   ``start_info[191:0]`` (24 bits per tile: half 23, eta 22:19,
                   column 18:15, eta_bin 14:13, tag 12:0); ``reader_busy[7:0]``,
                   ``reader_half[7:0]``; ``end_want[7:0]``, ``end_done[7:0]``,
                   ``end_grant[7:0]`` (end grants of the readers); ``idle``;
                   ``cnt_seeds[31:0]``,
                   ``cnt_dropped[31:0]``.
eid_window_reader  ``start``, ``start_info[23:0]``, ``busy``, ``half``;
                   ``end_want`` (registered, from word 60 until the grant),
                   ``end_done`` (registered last read), ``end_grant`` (one-cycle
                   pulse, the last read may follow); ``wr_valid``,
                   ``wr_addr[7:0]``, ``wr_data[127:0]`` (this tile's feeder
                   write); the SRAM port (``sram_ce``, ``sram_we``,
                   ``sram_addr[7:0]``, ``sram_wdata[127:0]``, ``sram_rdata[127:0]``);
                   ``tile_ready_in`` (tile port), ``tile_ready`` (strip copy,
                   high only while the reader can take a start: idle, or with
                   16 reads of its window issued and no start pending);
                   ``win_valid``, ``win_data[127:0]``, ``seed_valid``,
                   ``seed_param[18:0]`` (strip registers to the tile).
eid_weight_server  ``req[3:0]``, ``bin[15:0]`` (tile ports, registered inside);
                   ``wgt_valid[3:0]``, ``wgt_data[511:0]`` (per-tile output
                   registers); the SRAM port; ``acc_req``, ``partner_idle``
                   and ``burst_idle`` (the other server's and its own burst
                   register, inverted), ``acc_write``,
                   ``acc_addr[7:0]``, ``acc_wdata[127:0]``, ``acc_done``,
                   ``acc_rdata[127:0]``; ``test_enable``; ``cnt_wait[31:0]``.
eid_collector      ``chain_valid``, ``chain_data[31:0]`` (tile 0's ``res_out``);
                   ``res_valid``, ``res_data[31:0]``; ``cnt_results[31:0]``,
                   ``cnt_accepts[31:0]``.
eid_apb_regs       ``pclk``, ``presetn_sync`` (from its reset synchronizer), ``clk``,
                   ``rst_n_sync``; the APB ports; ``cfg_enable``,
                   ``cfg_et_bound[47:0]``, ``cfg_loaded`` (``clk`` domain);
                   ``acc_req``, ``acc_write``, ``acc_addr``, ``acc_wdata``,
                   ``acc_done`` (both servers done), ``acc_rdata``; ``status_idle``
                   and the eight counters (``clk`` domain).
================== ===================================================================

The weight access is a level handshake inside the ``clk`` domain. ``acc_req``
stays high until ``acc_done`` is high, and ``acc_write``, ``acc_addr`` and
``acc_wdata`` hold while it is high, because the servers drive the SRAM pins
from them directly. Each server holds its ``acc_done`` high from the cycle
after it has done the access until ``acc_req`` falls. The access is done at
most once per rise of ``acc_req``.
