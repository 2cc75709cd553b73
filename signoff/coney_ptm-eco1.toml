# Sign-off of the top level with ECO 1 in every bank. The top's database is
# the released one; only the bank's views and GDS change.
include = ["signoff/coney_ptm.limits.toml", "signoff/coney_ptm.setup.toml", "power/coney_ptm.sources.toml"]
design = "build/eco1/designs/coney_ptm.json"

[files]
synth = "build/coney_ptm/synth.v"
def = "build/coney_ptm-eco1/final.def"
gds = "build/coney_ptm-eco1/final.gds"

[[macro]]
name = "ptm_bank"
lef = "build/ptm_bank-eco1/ptm_bank.lef"
gds = "build/ptm_bank-eco1/final.gds"
lib = { slow = "build/ptm_bank-eco1/ptm_bank_ss.lib", typical = "build/ptm_bank-eco1/ptm_bank_tt.lib", fast = "build/ptm_bank-eco1/ptm_bank_ff.lib" }
report = "build/signoff/ptm_bank-eco1/report.json"

# Everything of the top stays as released. Its layout is the released DEF
# itself, which sign-off refuses as a start ("frozen.start is the final layout
# itself"), so the released netlist is the start and the netlist's kinds are
# compared; the layout's kinds hold because the DEF is the released one and
# the bank's abstract is checked unchanged before the GDS is merged.
[frozen]
start = "build/coney_ptm/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the ECO changes only the bank's inside; the top's database is the released one"
