include = "signoff/pxe.limits.toml"
name = "pxe-eco-10ns"
# the patched copies of release 1.2 with the core clock at 10 ns, the period of the next grade. Only
# the lock, design and bench checks are run on it, so that the bench holds at both core to ring ratios
design = "build/eco/design_10ns.json"


# run-time copies made by scripts/sram_views.mk
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/synth/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/synth/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
