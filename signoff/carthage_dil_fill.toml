include = ["signoff/carthage_dil.limits.toml", "signoff/release_1_4.toml"]

# HAND-OFF VIEWS
# Built by make fill-views from the filled database; make fill-update-views copies them into views/fill.
[[rebuilt]]
committed = "views/fill/lef/*.lef"
built = "build/fill/views/lef/*.lef"

[[rebuilt]]
committed = "views/fill/lib/*.lib"
built = "build/fill/views/lib/*.lib"
