include = "signoff/mosaicker.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mosaicker/synth/mosaicker.v"
odb = "build/mosaicker/final/mosaicker.odb"
gds = "build/mosaicker/final/mosaicker.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_frame_buffer.u_sram_*.u_macro/A_DOUT*", "u_map_store.u_bank_*.u_macro/A_DOUT*"]
reason = "the SRAM Liberty gives the read data pins max_capacitance 6.4e-14 in pF, which no wire meets; it is meant as 64 fF, which both SDC files set on these pins"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement; the RTL ties scan_out low"
