include = ["signoff/carthage_dil.limits.toml", "signoff/release_1_5.toml"]

# HAND-OFF VIEWS
# Built by make spare-views from release 1.5's final database; make spare-update-views copies them into views/spare.
[[rebuilt]]
committed = "views/spare/lef/*.lef"
built = "build/spare_fill/views/lef/*.lef"

[[rebuilt]]
committed = "views/spare/lib/*.lib"
built = "build/spare_fill/views/lib/*.lib"
