# Sign-off of the top level: head, spine and south strip, eight banks and the PLL
include = ["signoff/coney_ptm.limits.toml", "signoff/coney_ptm.setup.toml", "power/coney_ptm.sources.toml"]
design = "designs/coney_ptm.json"

[files]
synth = "build/coney_ptm/synth.v"
def = "build/coney_ptm/final.def"
gds = "build/coney_ptm/final.gds"

[[macro]]
name = "ptm_bank"
lef = "build/ptm_bank/ptm_bank.lef"
gds = "build/ptm_bank/final.gds"
lib = { slow = "build/ptm_bank/ptm_bank_ss.lib", typical = "build/ptm_bank/ptm_bank_tt.lib", fast = "build/ptm_bank/ptm_bank_ff.lib" }
