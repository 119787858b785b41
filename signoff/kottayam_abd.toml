# ==============================================================================
# kottayam_abd.toml  sign-off configuration of the block
# ==============================================================================

include  = "signoff/kottayam_abd.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/kottayam_abd/1_synth.v"
odb   = "build/kottayam_abd/6_final.odb"
gds   = "build/kottayam_abd/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kottayam_abd.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kottayam_abd.shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
