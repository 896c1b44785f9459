include = "signoff/orrville_hmb_compact.toml"

[power]
macro_mw.fakeram_256x64 = 2.5
