include = "signoff/orrville_hmb_wide.toml"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram_256x128 = 5.0
