include = "signoff/orrville_hmb_1100mhz.toml"

[power]
macro_mw.fakeram_256x64 = 2.5
