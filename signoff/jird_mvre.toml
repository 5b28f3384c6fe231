# Jird-MVRE sign-off configuration

include = "signoff/jird_mvre.limits.toml"
design = "design.json"

# The design has about 190,000 cells, so every tool gets three times its default time-out.
patience = 3

[files]
synth = "build/flow/results/asap7/jird_mvre/base/1_2_yosys.v"
odb = "build/flow/results/asap7/jird_mvre/base/6_final.odb"
gds = "build/flow/results/asap7/jird_mvre/base/6_final.gds"

# Reduced-stack platform copy, made by flow/reduced_stack.py
[platform]
lef = [
  "build/platform/asap7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The kit's model of this regfile has the wrong ports, so the project's own model stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through sync_cell in their own domain; core_rst_n also clears the ring node's core-in-reset synchronizer, whose output passes two plain ring_clk stages before any logic reads it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift both resets are held inactive by the test program, and the synchronizers stay off the chains"

[[crossing]]
scheme = "synchroniser"
from = ["ring_node.request"]
reason = "four-phase request from the ring node into the core domain"

[[crossing]]
scheme = "qualified"
from = ["ring_node.request_write", "ring_node.request_address", "ring_node.request_data"]
reason = "held stable by the ring node while the request is high, read only after the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from = ["config_regs.acknowledge"]
reason = "four-phase acknowledge from the core domain back to the ring node"

[[crossing]]
scheme = "qualified"
from = ["config_regs.response_error", "config_regs.response_data"]
reason = "held stable by the configuration registers while the acknowledge is high, read only after the synchronized acknowledge rises"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis, and the chains are stitched after placement"

# Inputs that no logic reads
[[allow]]
what = "unread_input"
names = ["col_data[104]", "col_data[105]", "col_data[106]", "col_data[107]", "col_data[108]", "col_data[109]", "col_data[110]", "col_data[111]", "col_data[112]", "col_data[113]", "col_data[114]", "col_data[115]", "col_data[116]", "col_data[117]", "col_data[118]", "col_data[119]", "col_data[120]", "col_data[121]", "col_data[122]", "col_data[123]", "col_data[124]", "col_data[125]", "col_data[126]", "col_data[127]"]
reason = "reserved bits [127:104] of a collocated beat (Jird-MVRE interface, Collocated fetch), sent as zero"

[[allow]]
what = "unread_input"
names = ["hyp_data[45]", "hyp_data[46]", "hyp_data[93]", "hyp_data[94]", "hyp_data[141]", "hyp_data[142]", "hyp_data[189]", "hyp_data[190]"]
reason = "reserved bits [46:45] of each of the four hypothesis slots (Jird-MVRE interface, Hypotheses), sent as zero"

[[allow]]
what = "unread_input"
names = ["wb_data[86]", "wb_data[87]", "wb_data[88]", "wb_data[89]", "wb_data[90]", "wb_data[91]"]
reason = "reserved bits [91:86] of the motion in a write-back beat (Jird-MVRE interface, Motion info and Motion write-back); bits [95:92] carry the beat kind"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is set by the test program for shift and capture; no logic of the block reads it, and scan_en alone opens the clock gates and selects the scan inputs (Jird-MVRE interface, Ports)"

# Registers that synthesis does not keep under their RTL names
[[retimed]]
registers = ["merge_builder.source_temporal[80]", "neighbor_store.above_left_store.load_row[0]", "neighbor_store.above_left_store.load_row[1]", "neighbor_store.above_left_store.load_row[2]", "neighbor_store.above_left_store.load_row[3]", "neighbor_store.above_left_store.load_row[4]", "merge_cost.merge_record[127]", "candidate_store.incoming[11]", "candidate_store.entry[11]", "candidate_store.entry[34]", "candidate_store.entry[57]", "candidate_store.entry[80]", "candidate_store.entry[103]", "candidate_store.entry[126]", "candidate_store.entry[149]", "candidate_store.entry[172]"]
reason = "the synthesized netlist of run 27 has no register of these names, which synthesis merged with others or removed (not traced bit by bit); the final netlist is proved equal to the synthesized one, and what these registers feed is compared by the rtl check's random runs"
