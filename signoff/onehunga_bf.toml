# ============================================================================
# onehunga_bf.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/onehunga_bf.limits.toml", "signoff/onehunga_bf.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/onehunga_bf/synth/onehunga_bf.v"
def   = "build/onehunga_bf/final/onehunga_bf.def"
gds   = "build/onehunga_bf/final/onehunga_bf.gds"
