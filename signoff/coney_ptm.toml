# Sign-off of the top level: head, spine and south strip, eight banks and
# the PLL
include = ["signoff/coney_ptm.limits.toml", "signoff/coney_ptm.setup.toml", "power/coney_ptm.sources.toml",
           "signoff/coney_ptm.faults.toml"]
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
report = "build/signoff/ptm_bank/report.json"

# Recovery of release 1.3 (record "Top: where the layout's cells come
# from"). Release 1.2's top placed 4,746.61 um2 of cells. Of them the
# breakdown puts 116.1 um2 on hold buffers that sign-off did not need in
# either mode at FF (1,491 buffers), 0.6 um2 on the hold buffers at the
# banks' scan inputs, which the banks' late clock at FF asked for (8
# buffers), and 1.4 um2 on the chain stages (14 cells): 118.1 um2 in all.
# At least half of it is recovered: 4,746.61 less 59.05 um2.
[[goal]]
figure = "cell_area_um2"
max = 4687.5

# No more power than release 1.2's 302.06 mW, banks included
[[goal]]
figure = "power_mw"
max = 302.06
