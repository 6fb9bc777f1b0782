{
  "top": "bellis_gmp",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/toggle_handshake.sv",
    "rtl/sram_128x64.sv",
    "rtl/rx_unit.sv",
    "rtl/deskew_buffer.sv",
    "rtl/equipped_list.sv",
    "rtl/deskew_reader.sv",
    "rtl/packer.sv",
    "rtl/elastic_buffer.sv",
    "rtl/gmp_mapper.sv",
    "rtl/config_unit.sv",
    "rtl/bellis_gmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.64, "target_ns": 0.64},
    {"port": "clk_rx0", "period_ns": 2.5597, "target_ns": 2.5597},
    {"port": "clk_rx1", "period_ns": 2.5597, "target_ns": 2.5597},
    {"port": "clk_rx2", "period_ns": 2.5597, "target_ns": 2.5597},
    {"port": "clk_rx3", "period_ns": 2.5597, "target_ns": 2.5597},
    {"port": "clk_test", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rx0_n", "active": "low", "sync": false},
    {"port": "rst_rx1_n", "active": "low", "sync": false},
    {"port": "rst_rx2_n", "active": "low", "sync": false},
    {"port": "rst_rx3_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bellis_gmp_tb",
    "files": ["tb/bellis_gmp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=lock", "+test=calendars", "+test=switch", "+test=skew",
                 "+test=late_phy", "+test=ppm", "+test=framer", "+test=resets", "+test=config",
                 "+test=start", "+test=marks"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bellis_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "slots", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
