{
  "top": "sandgrouse_ifu",
  "files": [
    "rtl/ifu_clock_gate.v",
    "rtl/ifu_unit_gate.v",
    "rtl/ifu_reset_sync.v",
    "rtl/lm_bank.v",
    "rtl/lm_select4.v",
    "rtl/lm_port_queue.v",
    "rtl/lm_read_slot.v",
    "rtl/lm_column.v",
    "rtl/lm_return.v",
    "rtl/lm_top.v",
    "rtl/ic_way_ram.v",
    "rtl/ic_pick.v",
    "rtl/ic_tag.v",
    "rtl/ic_fill.v",
    "rtl/ic_out.v",
    "rtl/ic_top.v",
    "rtl/dpf_csa_level.v",
    "rtl/dpf_end.v",
    "rtl/dpf_top.v",
    "rtl/drf_read_port.v",
    "rtl/drf_top.v",
    "rtl/thr_top.v",
    "rtl/cfg_top.v",
    "rtl/sandgrouse_ifu.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.136, "target_ns": 1.136}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ifu_tb",
    "files": ["tb/ifu_tb_pkg.sv", "tb/ifu_tb_memory.sv", "tb/ifu_tb_fetch.sv", "tb/ifu_tb_issue.sv",
              "tb/ifu_tb_link.sv", "tb/ifu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": ["+test=workload", "+test=idle", "+test=config", "+test=memory", "+test=hazard", "+test=blocking",
                 "+test=redirect", "+test=reset", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=random +seed=3", "+test=single"]
  },
  "spec": "doc/interface.rst",
  "model": "model/ifu_ref.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
