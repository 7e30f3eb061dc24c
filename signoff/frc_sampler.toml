# Sign-off of the standard part

include = ["signoff/frc_sampler.limits.toml", "signoff/frc_sampler_shared.toml"]
design = "design.json"

[files]
synth = "build/synth/frc_sampler.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
