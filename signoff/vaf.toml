include = ["signoff/vaf.limits.toml", "signoff/vaf.power.toml"]
design = "design.json"
patience = 3

[vars]
synth = "build/synth/vaf.v"
pnr = "build/pnr"

[files]
synth = "$synth"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

# setup and hold margins held since release 1.3, each the worst over both modes and every corner
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power and IR over the virus phase alone, between the markers that the virus run prints
[power]
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

# release 1.1 leaves the GPU level 1% of the 3% at every cell, at 1.25 times virus power, so the block's own
# drop at virus power stays within 1.6%
[[goal]]
figure = "ir_drop_pct"
max = 1.6

# the kit's register files have a typical view only; these copies lack its power tables, so that power analysis
# counts the specification's 3 mW for each instance
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
lib = { typical = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "request and acknowledge of the four-phase APB crossing"

[[crossing]]
scheme = "qualified"
from = ["u_apb.command_write", "u_apb.command_address", "u_apb.command_wdata", "u_apb.command_strobe", "u_apb.response_rdata", "u_apb.response_error"]
reason = "held still from request to acknowledge, and taken under the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin reaches only its own two-flop reset synchronizer"

# the grid's feed points, written by the power grid stage and committed beside the configuration
[[rebuilt]]
committed = "signoff/vaf.power.toml"
built = "$pnr/power_sources.toml"

# the abstract and the timing models that integration reads, committed from the final layout
[[rebuilt]]
committed = "views/vaf.lef"
built = "$pnr/views/vaf.lef"

[[rebuilt]]
committed = "views/vaf_*.lib"
built = "$pnr/views/vaf_*.lib"

# the spare cells with their places and clusters, for the engineer who makes the next metal fix
[[rebuilt]]
committed = "views/vaf_spares.csv"
built = "$pnr/views/vaf_spares.csv"

# fixed fields of the AXI read and the setup beat
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_arlen", "axi_arsize", "axi_arburst", "setup_data[27]", "setup_data[28]", "setup_data[29]", "setup_data[30]", "setup_data[31]"]
reason = "reads are whole 64-byte lines of two 32-byte INCR beats, and the top five bits of the setup beat are reserved as zero"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_prot", "axi_rresp[0]"]
reason = "registers are word-addressed, APB protection is not used, and only bit 1 of the response tells an error from OKAY or EXOKAY"
