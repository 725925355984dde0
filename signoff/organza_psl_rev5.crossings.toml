# Clock-domain crossings of revisions 5 and 6
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req", "u_ahb_regs.snap_req", "u_ahb_regs.event_ack", "u_core_regs.cfg_ack",
        "u_core_regs.event_flags", "u_core_regs.event_req", "u_core_regs.loaded", "u_core_regs.snap_ack",
        "u_link_rx.overflow_pulse", "u_link_rx.u_fifo.write_gray", "u_link_rx.u_fifo.read_gray",
        "u_link_tx.u_fifo.write_gray", "u_link_tx.u_fifo.read_gray"]
reason = "four-phase requests and acknowledges, counter-nonzero levels, the overflow toggle and Gray FIFO pointers, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_committed"]
to = ["u_core_regs.config_q"]
reason = "the committed configuration is static while cfg_req is high and is loaded after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.snap_data"]
to = ["u_ahb_regs.counters_q"]
reason = "the snapshot is static while snap_ack is high and is taken after the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.event_bits"]
to = ["u_ahb_regs.status_q"]
reason = "the interrupt events are static while event_req is high and are taken after the request has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_occ.scan_open", "u_link_occ.scan_open"]
reason = "the clock controller's copy of scan_en, latched while scan_clk is low, enters the functional clock through two stages"

# The pins clear only their reset synchronizers. The FIFO flush, the AND of
# core_rst_n and link_rst_n, enters each domain through a two-stage
# synchronizer, and the logic takes it from the second stage.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "link_rst_n", "hresetn"]
to = ["u_core_rst.stage1", "u_core_rst.stage2", "u_link_rst.stage1", "u_link_rst.stage2",
      "u_hclk_rst.stage1", "u_hclk_rst.stage2"]
reason = "asynchronous reset pins, each released through the reset synchronizer of the domain that it clears"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["core_rst_n", "link_rst_n"]
to = ["u_core_flush.u_sync.stage1", "u_link_flush.u_sync.stage1"]
reason = "the FIFO flush, asserted by either pin, is sampled by two flops in each domain, so that every register that uses it sees it change at one clock edge"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "link_rst_n", "hresetn"]
reason = "in test mode the reset and flush synchronizers are bypassed and the tester holds the resets static through shift and capture"
