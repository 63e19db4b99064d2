# copy here, then the configuration that the release's sign-off reads
kimbolton.toml eco/release_2.1/kimbolton.toml
lane_pair.toml signoff/lane_pair.toml
