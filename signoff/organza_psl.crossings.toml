# Clock-domain crossings of revisions 1 to 4
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req", "u_ahb_regs.snap_req", "u_core_regs.cfg_ack", "u_core_regs.event_flags",
        "u_core_regs.loaded", "u_core_regs.snap_ack", "u_link_rx.overflow_pulse",
        "u_link_rx.u_fifo.write_gray", "u_link_rx.u_fifo.read_gray",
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
scheme = "synchroniser"
from = ["u_core_occ.scan_open", "u_link_occ.scan_open"]
reason = "the clock controller's copy of scan_en, latched while scan_clk is low, enters the functional clock through two stages"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "link_rst_n", "hresetn"]
reason = "asynchronous reset pins, released through a reset synchronizer in each domain that they clear"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "link_rst_n", "hresetn"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds the resets static through shift and capture"
