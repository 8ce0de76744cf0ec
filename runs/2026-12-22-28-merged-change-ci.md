# CI of the merged application-tag change

`.ci/run` with an empty HOME on a clean clone of the development commit c565db9, which merged the application-tag specification, protocol model, RTL of ee118b4, reference model and tests onto release 1.0, with seven of its cases listed as known failures from an earlier run. It ended after 32 minutes with `198 passed, 6 failed` and a failing exit.

```
KNOWN FAIL top testbench: apptag_cycle watchdog at 1500 us: 1 announces, 256 sectors, item 83 of 83, 0 open
KNOWN FAIL top testbench: apptag_engine_reset_first_access no lane command within 2000 cycles of the end of the engine reset
FAIL top testbench: apptag_reg_reset_phases no register reset met a lookup while its answer crossed
FAIL top testbench, icarus four-state run: icarus build, see build/icarus/build.log
```

The other 26 application-tag cases and every case of release 1.0 passed, as did lint, the Python tests, the unit benches, synthesis and pack, the netlist checks and the four planted faults. `apptag_reg_reset_phases` had passed in a run of an earlier state of the same tests, and the Icarus build fails because the backdoor's new lookup probes loop over queues of another module, which Icarus 13 does not accept: five syntax errors in `tb/top/scenarios_apptag.svh`, and once that task was kept from Icarus in a trial, 24 elaboration errors in `tb/top/backdoor.sv`. Neither could be fixed and checked in the time left, so the change was not merged, and the commit that carries this record keeps the RTL of release 1.0.
