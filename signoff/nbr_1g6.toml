# The 1.6 GHz grade (release 2.0): release 1.4's function, a new layout from
# the RTL on the 1.4 GHz grade's outline and pins, with clk_core at 625 ps and
# clk_ctl at 1,250 ps.
include = ["signoff/nbr_1g6.limits.toml"]
name = "nbr_1g6"
design = "build/g16/design.json"       # release 1.4's sources with the grade's bench patch
patience = 2                           # 110,000 cells: the timing sessions alone take over 15 minutes

# clk_ctl is clk_core divided by two outside the block with rising edges aligned, and the SDC times the two together
related_clocks = [["clk_core", "clk_ctl"]]

[files]
synth = "build/g16/synth.v"
def = "build/g16/final.def"
gds = "build/g16/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nbr_1g6_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by location after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word-aligned, and the slave ignores address bits [1:0]"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_gray", "u_rx_fifo.write_gray", "u_tx_fifo.read_gray", "u_tx_fifo.write_gray",
        "g_port[*].u_port.u_command_fifo.read_gray", "g_port[*].u_port.u_command_fifo.write_gray",
        "g_port[*].u_port.u_program_fifo.read_gray", "g_port[*].u_port.u_program_fifo.write_gray",
        "g_port[*].u_port.u_read_fifo.read_gray", "g_port[*].u_port.u_read_fifo.write_gray",
        "g_port[*].u_port.u_status_fifo.read_gray", "g_port[*].u_port.u_status_fifo.write_gray"]
reason = "FIFO pointers in Gray code, one step a word, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_buffer.credit_gray", "u_rx_link.ack_gray", "u_rx_link.host_ack_gray", "u_regs.session_gray",
        "u_rx_link.u_crc_errors.count_gray", "u_rx_link.u_sequence_errors.count_gray",
        "u_rx_link.u_duplicate_flits.count_gray", "u_rx_link.u_framing_errors.count_gray",
        "u_rx_link.u_protocol_errors.count_gray"]
reason = "Gray counts that move at most one step a source cycle (credits, acks, session number, error counters), each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_port.u_timing.load_toggle", "g_port[*].u_port.u_timing.ack_toggle",
        "u_rx_link.ack_resend_toggle", "u_rx_link.nak_toggle", "u_rx_link.host_nak_toggle",
        "u_rx_link.link_up", "u_regs.session_busy"]
reason = "toggles and slow levels (link up, the session settle flag), each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.entry", "u_tx_fifo.entry", "g_port[*].u_port.u_command_fifo.entry",
        "g_port[*].u_port.u_program_fifo.entry", "g_port[*].u_port.u_read_fifo.entry",
        "g_port[*].u_port.u_status_fifo.entry"]
reason = "an entry is written on the edge that moves the Gray write pointer past it, and is read only once that pointer has passed the two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_port.u_timing.held_timing"]
reason = "the TIMING value is held from before its load toggle until the acknowledgment returns, and clk_nand takes it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_rx_link.host_nak_seq"]
reason = "the host's NAK sequence number is held from one toggle to the next, at least eight clk_hrx cycles, and clk_htx takes it on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctl_n", "rst_hrx_n", "rst_htx_n", "rst_nand_n"]
to = ["u_reset_core.g_pin[*].stage", "u_reset_ctl.g_pin[*].stage", "u_reset_link_ctl.g_pin[*].stage",
      "u_reset_hrx.g_pin[*].stage", "u_reset_htx.g_pin[*].stage", "u_reset_nand.g_pin[*].stage"]
modes = ["func"]
reason = "reset pins assert asynchronously and reach only the two-flop pin synchronizers of the reset blocks, and shift holds them inactive by case analysis"

# HAND-OFF VIEWS
# The grade's text views of make g16-views, committed in views/nbr_1g6.
[[rebuilt]]
committed = "views/nbr_1g6/*.lef"
built = "build/g16/views/*.lef"

[[rebuilt]]
committed = "views/nbr_1g6/*.lib"
built = "build/g16/views/*.lib"

[[rebuilt]]
committed = "views/nbr_1g6/*.sdc"
built = "build/g16/views/*.sdc"

[[rebuilt]]
committed = "views/nbr_1g6/*.rst"
built = "build/g16/views/*.rst"

[[rebuilt]]
committed = "views/nbr_1g6/*.txt"
built = "build/g16/views/*.txt"

[[rebuilt]]
committed = "views/nbr_1g6/nbr_black_box.v"
built = "build/g16/views/nbr_black_box.v"
