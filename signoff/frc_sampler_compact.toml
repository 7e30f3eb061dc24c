# Sign-off of the compact part

include = ["signoff/frc_sampler_compact.limits.toml", "signoff/frc_sampler_shared.toml"]
design = "design.json"

[files]
synth = "build/compact/synth/frc_sampler.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"
