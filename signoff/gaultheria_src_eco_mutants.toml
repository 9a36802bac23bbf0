include = "signoff/gaultheria_src.limits.toml"

# Release 1.2's review draws of mutants in the new code, and not a
# sign-off configuration: the patched copy as in gaultheria_src_eco.toml,
# with every module that the ECO patch leaves unchanged kept whole, so that
# each draw (signoff run ... --only mutants --seed N) falls in the four
# modules that hold the RACES code: resolver, core_control, config_regs and
# gaultheria_src. A draw over only these modules is not held to the
# sign-off bars. make eco-mutants runs the draws, and
# scripts/eco_mutants.py lists the drawn mutants that lie in the new code.
design = "build/eco/design.json"

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/regfile_model.sv", "tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/regfile_model.sv", "tb/macros/fakeregfile_128x64.sv"]

[[mutants.keep]]
module = "address_table"
reason = "unchanged by the ECO patch"

[[mutants.keep]]
module = "intake"
reason = "unchanged by the ECO patch"

[[mutants.keep]]
module = "link_receiver"
reason = "unchanged by the ECO patch"

[[mutants.keep]]
module = "reset_ctrl"
reason = "unchanged by the ECO patch"

[[mutants.keep]]
module = "victim_buffer"
reason = "unchanged by the ECO patch"

[[mutants.keep]]
module = "vote_bank"
reason = "unchanged by the ECO patch"

[[mutants.keep]]
module = "vote_steer"
reason = "unchanged by the ECO patch"
