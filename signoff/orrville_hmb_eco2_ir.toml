include = "signoff/orrville_hmb_eco2.toml"

[power]
macro_mw.fakeram_256x64 = 2.5
