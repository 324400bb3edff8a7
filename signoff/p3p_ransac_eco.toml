include = "signoff/p3p_ransac_eco_setup.toml"
name = "p3p_ransac_eco"
