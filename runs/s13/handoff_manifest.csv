# manifest.csv of make compact-handoff on run s13's layout, as written by scripts/handoff_manifest.py
file,sha256,corner_or_mode,step
flim_engine.gds,d60a081b7dc4ea48ae9afde78c44e95a0443abecfc871e5151ac6cb9d292be4d,all corners,make gds: scripts/merge_gds.py
flim_engine.lef,33668da280b22d7d1c7a28d9832a4ceef4cb0fb69872305330e607693d3983cf,all corners,make views: flow/views.tcl in the slow session
flim_engine.v,90bb85cbe8ac08ca14d889ab3936b03f48625e848121df59ebe67da4472271c4,func and shift,make final: flow/final.tcl
lib/flim_engine_slow.lib,55a55dd1d8becb034270ce75e678a494fb6d1f136f1aea55dd38941b57f0399c,slow_1p08V_125C aged,make views: flow/views.tcl
spef/flim_engine_slow.spef,4930fb6a927a382d76b665dcb4e7cde5c4128f9c13cc0c611fc736c9da1ace85,max RC (capacitance x 1.12),make final: flow/final.tcl with the capacitance scaled in flow/flow.mk
checks/liberty_slow.txt,cd82c118ec5783539b886d5d5f8c9a7ccbeddb3c76371cee7e2740d1dd2d77f1,slow_1p08V_125C aged,make handoff: scripts/handoff_liberty.py
lib/flim_engine_typ.lib,a4e86fc3269c8851e26418bb25eb231c30e625bf7a63234c9794b41aca4a721f,typ_1p20V_25C,make views: flow/views.tcl
spef/flim_engine_typ.spef,768ac74233ca53def1f006b2d14fd897a7b9ea49c1ce4f43d5019f7a04ca3022,nominal RC,make final: flow/final.tcl with the capacitance scaled in flow/flow.mk
checks/liberty_typ.txt,78d437c5890d42ac0128b35bb0cacff73e866a11292039ab42e209afe4ec22f6,typ_1p20V_25C,make handoff: scripts/handoff_liberty.py
lib/flim_engine_fast.lib,9c39b5a0502dae8d8475200ca8d12ee7b1a37c63d414f9bbfb42cff4a46047b3,fast_1p32V_m40C (SRAM m55C),make views: flow/views.tcl
spef/flim_engine_fast.spef,c956e8ab98f1ffa84a4983090922ea814fcd563b8e685d2c977dd10b76da9f10,min RC (capacitance x 0.88),make final: flow/final.tcl with the capacitance scaled in flow/flow.mk
checks/liberty_fast.txt,35b2249a2d2b400b41c44ef4dc00158378bfb0b4fb4e4c7be349fd203f1a9bc3,fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_liberty.py
constraints/func.sdc,3124dbc7b838feba491a04e8d83196ac3bf0a982db6f7b9e13ce94910ad57783,func,copied from constraints/func.sdc
constraints/shift.sdc,07745580daad1a5bac0be4eb6abb1cb8f23c8fb6637cca01996621cbcf9c6b2c,shift,copied from constraints/shift.sdc
constraints/grade/long_life.tcl,1b72f0289f42df08b00e1a82b7232819fa587f5698635a1b410b797dd0218ac5,func and shift,copied from constraints/grade/long_life.tcl
constraints/grade/grade.tcl,d6a67462ffe2b436b6800d1a5fa9c1754944ffb406967d580c9ff7a571db31f8,func and shift,copied from constraints/grade/grade.tcl
constraints/grade/grade.mk,e7e8b81ab26924901da08e4d515b8694c65ebeec1447bd3d9d1aecce0358f1af,func and shift,copied from constraints/grade/grade.mk
sdc/flim_engine_func_slow.sdc,92784113501249c0b6a83c05c0f137490f0743d96d796980b96202b5dee0b713,func at slow_1p08V_125C aged,make handoff: scripts/handoff_sdc.py from constraints/func.sdc
checks/sdc_func_slow.txt,5c70fad0021f4effeea7c87d4fc86e49ad76b78fa03bd686957a65fa86d060ae,func at slow_1p08V_125C aged,make handoff: scripts/handoff_sdc.py
sdc/flim_engine_func_typ.sdc,f8908aea3dae3f7444eda7306c013e91e5cbaf65ebf88426659e800c0a0fc88c,func at typ_1p20V_25C,make handoff: scripts/handoff_sdc.py from constraints/func.sdc
checks/sdc_func_typ.txt,5586474f1861da89e0097a5265e629a2bf27490a33dfdd7d5289933cb1d46862,func at typ_1p20V_25C,make handoff: scripts/handoff_sdc.py
sdc/flim_engine_func_fast.sdc,8f37570536655a6b978d3880999e8f835caf22ad740d76b9f862fb14814f1d22,func at fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_sdc.py from constraints/func.sdc
checks/sdc_func_fast.txt,7bf6dcdc4feeef0dcf9b6122556fb775789b96e4777a5e41b5b4ec9abf689d24,func at fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_sdc.py
sdc/flim_engine_shift_slow.sdc,697d56a3ba86a53d572d62412f987d07817074996de3f9a2133bfe64b0ed647a,shift at slow_1p08V_125C aged,make handoff: scripts/handoff_sdc.py from constraints/shift.sdc
checks/sdc_shift_slow.txt,13ef4cabe0795c5939972edb35143b1f3243b514b8f62f2f31704d980a6d1b32,shift at slow_1p08V_125C aged,make handoff: scripts/handoff_sdc.py
sdc/flim_engine_shift_typ.sdc,ac89c25f37b661d562cbd59308ca85532cc5e0f28810af9683285b9022b0ca48,shift at typ_1p20V_25C,make handoff: scripts/handoff_sdc.py from constraints/shift.sdc
checks/sdc_shift_typ.txt,3d9325cebaa1c3c5dba8dd10e0b01ff1983ee7b58b9c9ecf463954b3d2b5c18c,shift at typ_1p20V_25C,make handoff: scripts/handoff_sdc.py
sdc/flim_engine_shift_fast.sdc,ac83e956b7b64365b0f7b41c1ece9ea811cea45a5683fef0bc886c753d60da14,shift at fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_sdc.py from constraints/shift.sdc
checks/sdc_shift_fast.txt,5fd69d16cc7b6f6723cf19e2bdfc99312172e5196514815355148c3ffd496061,shift at fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_sdc.py
reports/trunks.txt,e98315c5e9ea0968e8500168a010a677b92d66f190fc9a8dd421bdb95c554e93,all corners,make trunk-report: scripts/trunk_report.py
pins.csv,c68c6a6b0ca5368f9811511c03613c75a904829a138377bcb1337aa1ce7a00b7,all corners,make handoff: scripts/handoff_pins.py
checks/lef_pins.txt,0935b3adf69b326464edd56ac0f49127101631eba50da74382d5ba9eca801b7b,all corners,make handoff: scripts/handoff_lef.py
checks/equiv.txt,e4f16a22e3fdab46aeef2036d8f54e0aa89038c24d56d8e21d0b2353567deaca,func,make equiv
