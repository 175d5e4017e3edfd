Memory paths
============

This record is written by ``make memory-paths``, which runs ``scripts/memory_paths.tcl`` on each
configuration at SS and FF; change the script rather than this file. Each level is timed in the
functional mode from its final netlist and the parasitics that sign-off extracted in its last
run in MEMORY_SIGNOFF (/var/cache/shortwing-kdt/mp), with its own SDC and propagated clocks, layouts of
commit ``ddac3a0``. The
SRAMs and the register file have a typical view only, read at every corner with 10% of derate
each way, so every slack below is an estimate. "From" is the worst path that starts at a
memory output, "to" the worst that ends at a memory input. Slack in ps.

===================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
configuration        setup SS     setup SS     hold SS      hold SS      setup FF     setup FF     hold FF      hold FF
                     from         to           from         to           from         to           from         to
===================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
``kdt_tile``         +447.4       +185.6       +224.6       +65.2        +703.4       +709.3       +210.4       +19.4
``kdt_rebuild``      +531.0       +592.9       +249.0       +108.6       +757.2       +904.0       +214.7       +21.7
``kdt_top``          +897.2       +196.9       +156.6       +118.7       +924.0       +640.5       +161.5       +31.8
``kdt_tile_box``     +490.5       +212.7       +200.8       +76.8        +713.3       +724.1       +198.9       +17.6
``kdt_top_box``      +867.0       +149.9       +158.7       +108.2       +897.7       +638.0       +174.5       +19.9
``kdt_tile_900``     +328.3       +165.0       +220.4       +97.1        +559.9       +604.2       +208.8       +25.4
``kdt_rebuild_900``  +412.2       +484.2       +242.3       +102.4       +629.3       +788.3       +213.1       +19.6
``kdt_top_900``      +717.9       +125.6       +131.5       +119.1       +770.0       +555.3       +156.4       +26.2
===================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

Worst paths, as start and end:

- kdt_tile SS setup from: +447.4 ps, ``u_store.u_stack.u_macro/rd_out[58]`` to ``u_search.ring[2][28]$_DFFE_PP_/D``
- kdt_tile SS setup to: +185.6 ps, ``u_search.ring[0][15]$_DFFE_PP_/QN`` to ``u_store.u_stack.u_macro/wd_in[57]``
- kdt_tile SS hold from: +224.6 ps, ``u_store.g_bank[2].g_word[1].u_sram.u_macro/rd_out[1]`` to ``u_search.s2_node[65]$_DFFE_PP_/D``
- kdt_tile SS hold to: +65.2 ps, ``u_update.write_value[19]$_DFFE_PP_/QN`` to ``u_store.g_bank[2].g_word[0].u_sram.u_macro/wd_in[19]``
- kdt_tile FF setup from: +703.4 ps, ``u_store.u_stack.u_macro/rd_out[58]`` to ``u_search.ring[2][28]$_DFFE_PP_/D``
- kdt_tile FF setup to: +709.3 ps, ``u_search.ring[0][15]$_DFFE_PP_/QN`` to ``u_store.u_stack.u_macro/wd_in[57]``
- kdt_tile FF hold from: +210.4 ps, ``u_store.g_bank[2].g_word[1].u_sram.u_macro/rd_out[1]`` to ``u_search.s2_node[65]$_DFFE_PP_/D``
- kdt_tile FF hold to: +19.4 ps, ``u_update.write_value[145]$_DFFE_PP_/QN`` to ``u_store.g_bank[1].g_word[2].u_sram.u_macro/wd_in[17]``
- kdt_rebuild SS setup from: +531.0 ps, ``u_buffer_a.g_ram[0].u_ram.u_macro/rd_out[36]`` to ``u_buffer_a.read_data[36]$_DFFE_PP_/D``
- kdt_rebuild SS setup to: +592.9 ps, ``u_buffer_b.addr_q[8]$_DFFE_PP_/QN`` to ``u_buffer_b.g_ram[3].u_ram.u_macro/ce_in``
- kdt_rebuild SS hold from: +249.0 ps, ``u_buffer_b.g_ram[3].u_ram.u_macro/rd_out[14]`` to ``u_buffer_b.read_data[14]$_DFFE_PP_/D``
- kdt_rebuild SS hold to: +108.6 ps, ``u_buffer_b.addr_q[3]$_DFFE_PP_/QN`` to ``u_buffer_b.g_ram[1].u_ram.u_macro/addr_in[3]``
- kdt_rebuild FF setup from: +757.2 ps, ``u_buffer_a.g_ram[0].u_ram.u_macro/rd_out[36]`` to ``u_buffer_a.read_data[36]$_DFFE_PP_/D``
- kdt_rebuild FF setup to: +904.0 ps, ``u_buffer_b.addr_q[8]$_DFFE_PP_/QN`` to ``u_buffer_b.g_ram[3].u_ram.u_macro/ce_in``
- kdt_rebuild FF hold from: +214.7 ps, ``u_buffer_a.g_ram[3].u_ram.u_macro/rd_out[50]`` to ``u_buffer_a.read_data[50]$_DFFE_PP_/D``
- kdt_rebuild FF hold to: +21.7 ps, ``u_buffer_b.data_q[2]$_DFFE_PP_/QN`` to ``u_buffer_b.g_ram[0].u_ram.u_macro/wd_in[2]``
- kdt_top SS setup from: +897.2 ps, ``u_update_fifo.u_regfile_low.u_macro/rdata_out[15]`` to ``u_update_fifo.out_data[15]$_DFF_P_/D``
- kdt_top SS setup to: +196.9 ps, ``u_query_queue.in_ring[0]$_DFF_P_/QN`` to ``u_query_queue.u_queue_ram.u_macro/addr_in[0]``
- kdt_top SS hold from: +156.6 ps, ``u_query_queue.u_queue_ram.u_macro/rd_out[39]`` to ``u_query_queue.g_head[3].head[39]$_DFF_P_/D``
- kdt_top SS hold to: +118.7 ps, ``u_update_fifo.read_bin[5]$_DFF_P_/QN`` to ``u_update_fifo.u_regfile_high.u_macro/raddr_in[5]``
- kdt_top FF setup from: +924.0 ps, ``u_update_fifo.u_regfile_low.u_macro/rdata_out[15]`` to ``u_update_fifo.out_data[15]$_DFF_P_/D``
- kdt_top FF setup to: +640.5 ps, ``u_query_queue.in_ring[0]$_DFF_P_/QN`` to ``u_query_queue.u_queue_ram.u_macro/addr_in[0]``
- kdt_top FF hold from: +161.5 ps, ``u_update_fifo.u_regfile_high.u_macro/rdata_out[5]`` to ``u_update_fifo.out_data[69]$_DFF_P_/D``
- kdt_top FF hold to: +31.8 ps, ``u_update_fifo.in_data[9]$_DFF_P_/QN`` to ``u_update_fifo.u_regfile_low.u_macro/wdata_in[9]``
- kdt_tile_box SS setup from: +490.5 ps, ``u_store.u_stack.u_macro/rd_out[58]`` to ``u_search.ring[2][28]$_DFFE_PP_/D``
- kdt_tile_box SS setup to: +212.7 ps, ``u_search.ring[0][15]$_DFFE_PP_/QN`` to ``u_store.u_stack.u_macro/wd_in[51]``
- kdt_tile_box SS hold from: +200.8 ps, ``u_store.g_bank[2].g_word[2].u_sram.u_macro/rd_out[56]`` to ``u_search.s2_node[184]$_DFFE_PP_/D``
- kdt_tile_box SS hold to: +76.8 ps, ``u_update.write_node[9]$_DFFE_PP_/QN`` to ``u_store.g_bank[0].g_word[1].u_sram.u_macro/addr_in[7]``
- kdt_tile_box FF setup from: +713.3 ps, ``u_store.u_stack.u_macro/rd_out[58]`` to ``u_search.ring[2][28]$_DFFE_PP_/D``
- kdt_tile_box FF setup to: +724.1 ps, ``u_search.ring[0][20]$_DFFE_PP_/QN`` to ``u_store.u_stack.u_macro/wd_in[51]``
- kdt_tile_box FF hold from: +198.9 ps, ``u_store.g_bank[2].g_word[2].u_sram.u_macro/rd_out[56]`` to ``u_search.s2_node[184]$_DFFE_PP_/D``
- kdt_tile_box FF hold to: +17.6 ps, ``u_update.write_node[9]$_DFFE_PP_/QN`` to ``u_store.g_bank[0].g_word[1].u_sram.u_macro/addr_in[7]``
- kdt_top_box SS setup from: +867.0 ps, ``u_update_fifo.u_regfile_high.u_macro/rdata_out[61]`` to ``u_update_fifo.out_data[125]$_DFF_P_/D``
- kdt_top_box SS setup to: +149.9 ps, ``u_query_queue.in_ring[0]$_DFF_P_/QN`` to ``u_query_queue.u_queue_ram.u_macro/addr_in[1]``
- kdt_top_box SS hold from: +158.7 ps, ``u_query_queue.u_queue_ram.u_macro/rd_out[55]`` to ``u_query_queue.g_head[3].head[55]$_DFF_P_/D``
- kdt_top_box SS hold to: +108.2 ps, ``u_update_fifo.out_valid$_DFFE_PP_/QN`` to ``u_update_fifo.u_regfile_low.u_macro/ren_in``
- kdt_top_box FF setup from: +897.7 ps, ``u_update_fifo.u_regfile_high.u_macro/rdata_out[61]`` to ``u_update_fifo.out_data[125]$_DFF_P_/D``
- kdt_top_box FF setup to: +638.0 ps, ``u_query_queue.in_ring[0]$_DFF_P_/QN`` to ``u_query_queue.u_queue_ram.u_macro/addr_in[1]``
- kdt_top_box FF hold from: +174.5 ps, ``u_query_queue.u_queue_ram.u_macro/rd_out[47]`` to ``u_query_queue.g_head[0].head[47]$_DFF_P_/D``
- kdt_top_box FF hold to: +19.9 ps, ``u_update_fifo.write_bin[4]$_DFF_P_/QN`` to ``u_update_fifo.u_regfile_low.u_macro/waddr_in[4]``
- kdt_tile_900 SS setup from: +328.3 ps, ``u_store.u_stack.u_macro/rd_out[58]`` to ``u_search.ring[2][31]$_DFFE_PP_/D``
- kdt_tile_900 SS setup to: +165.0 ps, ``u_search.ring[0][30]$_DFFE_PP_/QN`` to ``u_store.u_stack.u_macro/wd_in[53]``
- kdt_tile_900 SS hold from: +220.4 ps, ``u_store.u_stack.u_macro/rd_out[24]`` to ``u_update.popped[24]$_DFFE_PP_/D``
- kdt_tile_900 SS hold to: +97.1 ps, ``u_update.write_value[48]$_DFFE_PP_/QN`` to ``u_store.g_bank[3].g_word[0].u_sram.u_macro/wd_in[48]``
- kdt_tile_900 FF setup from: +559.9 ps, ``u_store.u_stack.u_macro/rd_out[58]`` to ``u_search.ring[2][31]$_DFFE_PP_/D``
- kdt_tile_900 FF setup to: +604.2 ps, ``u_search.ring[0][30]$_DFFE_PP_/QN`` to ``u_store.u_stack.u_macro/wd_in[53]``
- kdt_tile_900 FF hold from: +208.8 ps, ``u_store.u_stack.u_macro/rd_out[24]`` to ``u_update.popped[24]$_DFFE_PP_/D``
- kdt_tile_900 FF hold to: +25.4 ps, ``u_update.write_value[111]$_DFFE_PP_/QN`` to ``u_store.g_bank[0].g_word[1].u_sram.u_macro/wd_in[47]``
- kdt_rebuild_900 SS setup from: +412.2 ps, ``u_buffer_a.g_ram[0].u_ram.u_macro/rd_out[23]`` to ``u_buffer_a.read_data[23]$_DFFE_PP_/D``
- kdt_rebuild_900 SS setup to: +484.2 ps, ``u_buffer_a.valid_q$_SDFF_PP0_/QN`` to ``u_buffer_a.g_ram[0].u_ram.u_macro/ce_in``
- kdt_rebuild_900 SS hold from: +242.3 ps, ``u_buffer_a.g_ram[3].u_ram.u_macro/rd_out[15]`` to ``u_buffer_a.read_data[15]$_DFFE_PP_/D``
- kdt_rebuild_900 SS hold to: +102.4 ps, ``u_buffer_b.data_q[39]$_DFFE_PP_/QN`` to ``u_buffer_b.g_ram[2].u_ram.u_macro/wd_in[39]``
- kdt_rebuild_900 FF setup from: +629.3 ps, ``u_buffer_a.g_ram[0].u_ram.u_macro/rd_out[23]`` to ``u_buffer_a.read_data[23]$_DFFE_PP_/D``
- kdt_rebuild_900 FF setup to: +788.3 ps, ``u_buffer_a.valid_q$_SDFF_PP0_/QN`` to ``u_buffer_a.g_ram[0].u_ram.u_macro/ce_in``
- kdt_rebuild_900 FF hold from: +213.1 ps, ``u_buffer_a.g_ram[3].u_ram.u_macro/rd_out[15]`` to ``u_buffer_a.read_data[15]$_DFFE_PP_/D``
- kdt_rebuild_900 FF hold to: +19.6 ps, ``u_buffer_b.data_q[39]$_DFFE_PP_/QN`` to ``u_buffer_b.g_ram[2].u_ram.u_macro/wd_in[39]``
- kdt_top_900 SS setup from: +717.9 ps, ``u_update_fifo.u_regfile_low.u_macro/rdata_out[34]`` to ``u_update_fifo.out_data[34]$_DFF_P_/D``
- kdt_top_900 SS setup to: +125.6 ps, ``u_query_queue.in_ring[0]$_DFF_P_/QN`` to ``u_query_queue.u_queue_ram.u_macro/addr_in[1]``
- kdt_top_900 SS hold from: +131.5 ps, ``u_update_fifo.u_regfile_low.u_macro/rdata_out[15]`` to ``u_update_fifo.out_data[15]$_DFF_P_/D``
- kdt_top_900 SS hold to: +119.1 ps, ``u_query_queue.read_index[3]$_DFFE_PP_/QN`` to ``u_query_queue.u_queue_ram.u_macro/addr_in[3]``
- kdt_top_900 FF setup from: +770.0 ps, ``u_update_fifo.u_regfile_low.u_macro/rdata_out[34]`` to ``u_update_fifo.out_data[34]$_DFF_P_/D``
- kdt_top_900 FF setup to: +555.3 ps, ``u_query_queue.in_ring[0]$_DFF_P_/QN`` to ``u_query_queue.u_queue_ram.u_macro/addr_in[2]``
- kdt_top_900 FF hold from: +156.4 ps, ``u_update_fifo.u_regfile_low.u_macro/rdata_out[12]`` to ``u_update_fifo.out_data[12]$_DFF_P_/D``
- kdt_top_900 FF hold to: +26.2 ps, ``u_update_fifo.write_bin[1]$_DFF_P_/QN`` to ``u_update_fifo.u_regfile_low.u_macro/waddr_in[1]``
