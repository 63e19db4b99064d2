# copy here, then the configuration that the release's sign-off reads
kimbolton.toml signoff/kimbolton.toml
lane_pair.toml signoff/lane_pair.toml
