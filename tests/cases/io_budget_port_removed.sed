/^port\tdac_load\t/d
