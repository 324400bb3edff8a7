include = "signoff/p3p_ransac_1ghz_eco_setup.toml"
name = "p3p_ransac_1ghz_eco"
