include = "signoff/arganil_idft.toml"
name = "arganil_idft_pins"

# Release 2.0 is a new layout of the same block: chip integration's view of it must not change. The start is
# release 1.3's routed DEF as its own commit builds it (make release-1.3).
[frozen]
start = "build/release_1.3/src/build/metal/layout/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "the pins, their order, the outline and the ports of release 1.3 stay as released"
