include = "signoff/amasya.limits.toml"
design = "design.json"
