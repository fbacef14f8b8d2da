file,sha256,corner_or_mode,step
flim_engine.gds,280a474dfa7b764e6927001a6e7574855187a5e9e5fbe54f7aaef7ad13551360,all corners,make gds: scripts/merge_gds.py
flim_engine.lef,99162452e85d82e125e8d5020d93f88846521610106229816c0b1d2453b3d23b,all corners,make views: flow/views.tcl in the slow session
flim_engine.v,07249d40cabff3e57fa9d0fba6c663ac57041cf8f7c62dc062ffc2cfbb845e23,func and shift,make final: flow/final.tcl
lib/flim_engine_slow.lib,b67ab3f6122c144f8295353f1531e918461592a8d8b2d973ace4b4452e0f9572,slow_1p08V_125C aged,make views: flow/views.tcl
spef/flim_engine_slow.spef,b1477e0e1f0beb4db806a17227b4ca989782fa6a4102885b848bf3bfb33e540a,max RC (capacitance x 1.12),make final: flow/final.tcl with the capacitance scaled in flow/flow.mk
checks/liberty_slow.txt,a3bd4540358ed4109f4f39c566b3228d53cb18789216d85da4cc159016998b5d,slow_1p08V_125C aged,make handoff: scripts/handoff_liberty.py
lib/flim_engine_typ.lib,dbf38f4d17cfe1b1b2c0483796e67f0c6f674080c74fa04470dcfdccaa232ad9,typ_1p20V_25C,make views: flow/views.tcl
spef/flim_engine_typ.spef,99324f0ab5bd22a9ed81516f252306aa27a64423840fed7a36bea9ab6acaf66f,nominal RC,make final: flow/final.tcl with the capacitance scaled in flow/flow.mk
checks/liberty_typ.txt,515420a65b6f2dc5b98b858170d6f28548bfdc17f967e8526e28a0c3842b74a8,typ_1p20V_25C,make handoff: scripts/handoff_liberty.py
lib/flim_engine_fast.lib,4a2ace1574ae0908a88bafb6f20da3d9815322b9137c53b76fe17609a8618875,fast_1p32V_m40C (SRAM m55C),make views: flow/views.tcl
spef/flim_engine_fast.spef,92b833f01c48151d10de1b1489c81692be1d32a30d58cbee44726c6cd9fdadf9,min RC (capacitance x 0.88),make final: flow/final.tcl with the capacitance scaled in flow/flow.mk
checks/liberty_fast.txt,83a187692bf3abe222fd06ca674938d3378b346653b3b9810a03117c8dd20513,fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_liberty.py
constraints/func.sdc,3124dbc7b838feba491a04e8d83196ac3bf0a982db6f7b9e13ce94910ad57783,func,copied from constraints/func.sdc
constraints/shift.sdc,07745580daad1a5bac0be4eb6abb1cb8f23c8fb6637cca01996621cbcf9c6b2c,shift,copied from constraints/shift.sdc
constraints/grade/long_life.tcl,1b72f0289f42df08b00e1a82b7232819fa587f5698635a1b410b797dd0218ac5,func and shift,copied from constraints/grade/long_life.tcl
constraints/grade/grade.tcl,d6a67462ffe2b436b6800d1a5fa9c1754944ffb406967d580c9ff7a571db31f8,func and shift,copied from constraints/grade/grade.tcl
constraints/grade/grade.mk,e7e8b81ab26924901da08e4d515b8694c65ebeec1447bd3d9d1aecce0358f1af,func and shift,copied from constraints/grade/grade.mk
sdc/flim_engine_func_slow.sdc,3e91c1dd844b79894c6649c111e0e963e7deaf2606667272377ee0935c188332,func at slow_1p08V_125C aged,make handoff: scripts/handoff_sdc.py from constraints/func.sdc
checks/sdc_func_slow.txt,5ca09288d715affca5185a2132b0fccdd8b8b78be1a70a7608d480c4478ca67f,func at slow_1p08V_125C aged,make handoff: scripts/handoff_sdc.py
sdc/flim_engine_func_typ.sdc,60edcdc4432c6ec585c9051cb2c3cb674721afbf9b9b1ea26486aafad0f256d8,func at typ_1p20V_25C,make handoff: scripts/handoff_sdc.py from constraints/func.sdc
checks/sdc_func_typ.txt,b2a5494035f37eb783d8e50845b36e4e1968d6c537f67e7471cef5fb9d469328,func at typ_1p20V_25C,make handoff: scripts/handoff_sdc.py
sdc/flim_engine_func_fast.sdc,0d4e680486bb9748ead68311f964ce74f21a45c88451a425bcaeefcefa94cf8a,func at fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_sdc.py from constraints/func.sdc
checks/sdc_func_fast.txt,2deb8347a74f1fa6fa2ec595e7aa4679c35c31cc8b7509665e075c484e4ad09c,func at fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_sdc.py
sdc/flim_engine_shift_slow.sdc,cfd1c90d13c693234ace543b0c552ac192d4956f8cb10e50cb4dad8c63e3526d,shift at slow_1p08V_125C aged,make handoff: scripts/handoff_sdc.py from constraints/shift.sdc
checks/sdc_shift_slow.txt,6ead71fdad1f9993284fc61ef755010c1c07d47ef77b224cfc9d151a535038c4,shift at slow_1p08V_125C aged,make handoff: scripts/handoff_sdc.py
sdc/flim_engine_shift_typ.sdc,24913f947b940a0a75eb2a958f6ea2d84feab4febae0aec228f1b0b064dce909,shift at typ_1p20V_25C,make handoff: scripts/handoff_sdc.py from constraints/shift.sdc
checks/sdc_shift_typ.txt,9d589036745454877286026961848e6f296126f5009db455ce625c2f99edcdf0,shift at typ_1p20V_25C,make handoff: scripts/handoff_sdc.py
sdc/flim_engine_shift_fast.sdc,f47d53adc45ba80da1527c4f44c34c02f0bc13d92ff7d4bca585c129b7be6456,shift at fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_sdc.py from constraints/shift.sdc
checks/sdc_shift_fast.txt,323fafdee118a30b3fa411fc2ea6215e46266fd7c4934c2733b0342f7312839f,shift at fast_1p32V_m40C (SRAM m55C),make handoff: scripts/handoff_sdc.py
reports/trunks.txt,73a6c8cbdef09f100871e9807f8eb1304902dc38a2465ddca76f1b7dd2ec7701,all corners,make trunk-report: scripts/trunk_report.py
pins.csv,05533a26aa0464ad79d88137d00b0917c19c5df9f06e51d4ec706ab9c9f8b368,all corners,make handoff: scripts/handoff_pins.py
checks/lef_pins.txt,070e3d934322b659217913ab84382c8f95219242a3dd248c66051fab3b681a8d,all corners,make handoff: scripts/handoff_lef.py
checks/equiv.txt,d5e52728eef6bc387ad0f0dfad0cccf8c0ffd7078911751c8d2d886d844518a9,func,make equiv
