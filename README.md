# Pontevedra-CZT chirp-Z zoom engine

`czt_engine` computes a 256-bin chirp-Z zoom spectrum of each 256-sample radar window in IHP SG13G2 at 150 MHz, as one flat block with twelve SRAMs. It is not signed off.

![layout](doc/layout.png)

| Target | Required | Measured | Source |
|---|---|---|---|
| Window rate | 400 cycles at 8 lanes | 388 cycles | bench run workload, commit d782437 |
| Window latency | fixed | 452 cycles to the first bin | bench run latency |
| Setup, slow corner | >= 0 ns | +0.415 ns | runs/02_first_signoff.rst |
| Hold, fast corner | >= 0 ns | +0.066 ns | runs/02_first_signoff.rst |
| Stage balance | 1.0 ns spread | 0.843 ns | make stage_balance |
| Static IR drop | 3% | 0.18% | runs/02_first_signoff.rst |
| Sign-off | SIGNOFF PASS | FAIL (electrical), see signoff/pending | runs/02_first_signoff.rst |

Test command: `make ci`. Required tools: the `signoff` command, and those listed in tools/README.rst. `make signoff` rebuilds the layout and runs the whole sign-off. Only one level exists, so flat timing across a hierarchy does not apply. The documents are in doc/.
