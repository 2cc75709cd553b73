# Sign-off of the tag bank, the hardened partition
include = ["signoff/ptm_bank.limits.toml", "signoff/ptm_bank.setup.toml", "signoff/ptm_bank.faults.toml"]
design = "designs/ptm_bank.json"

[files]
synth = "build/ptm_bank/synth.v"
def = "build/ptm_bank/final.def"
gds = "build/ptm_bank/final.gds"
