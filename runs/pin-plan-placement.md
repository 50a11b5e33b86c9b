# Pin plan placement

## 1. Run

The pin plan was proved by placing and routing `io_trial_top`, which has the port list of `ltf_top`, every I/O cell of the image and the real clock structure (`rtl/io`), with a few registers per clock domain so that nothing is swept away. The constraints are `constraints/ltf.lpf` as committed. The run is reproduced by

```
flow/trial_io.sh
```

which runs Yosys 0.69 (`synth_ecp5`), then

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --threads 2 \
    --json build/pins/trial/io_trial_top.json --lpf constraints/ltf.lpf \
    --write build/pins/trial/routed.json --report build/pins/trial/report.json \
    --textcfg build/pins/trial/io_trial_top.config
```

with nextpnr-0.11.1 and no allow-fail option, and packs the result with ecppack. The whole script took 15 s, of which nextpnr took 10 s.

## 2. Result

nextpnr finished without an error or a warning and every clock met its constraint. The clock lines of the report are quoted below.

```
$glbnet$core_clk                     218.25 MHz against  120.00 MHz  PASS
$glbnet$eth_rxc$TRELLIS_IO_IN        606.43 MHz against  125.00 MHz  PASS
$glbnet$eth_tx_clk                   647.25 MHz against  125.00 MHz  PASS
$glbnet$linka_sclk                   482.63 MHz against  100.00 MHz  PASS
$glbnet$linkb_sclk                   494.80 MHz against  100.00 MHz  PASS
$glbnet$osc_clk                      405.68 MHz against    2.42 MHz  PASS
$glbnet$out_sclk                     559.28 MHz against  100.00 MHz  PASS
bc_clk                              1154.73 MHz against   40.00 MHz  PASS
Info: Promoted 'output_phy.edge_clk' to bank 2 ECLK1.
Info: Promoted 'linka_phy.eclk' to bank 6 ECLK0.
Info: Promoted 'linkb_phy.eclk' to bank 3 ECLK0.
```

The clock cells were placed at the sites below.

| Cell | Instance | Site |
|---|---|---|
| EHXPLLL | core PLL (core_clk, bc_clk, out_eclk) | X1/Y4/EHXPLL_UL |
| EHXPLLL | Ethernet PLL | X125/Y4/EHXPLL_UR |
| ECLKBRIDGECS | output link edge clock | X0/Y46/ECLKBRIDGECS1 |
| ECLKSYNCB | output link | X0/Y46/BRGECLKSYNC1 |
| CLKDIVF | output link | X126/Y46/CLKDIV1 |
| ECLKSYNCB | link A | X0/Y47/ECLKSYNC0_BK6 |
| CLKDIVF | link A | X0/Y46/CLKDIV0 |
| ECLKSYNCB | link B | X126/Y47/ECLKSYNC0_BK3 |
| CLKDIVF | link B | X126/Y46/CLKDIV0 |
| DCCA | bc_clk | X67/Y0/TDCC1 |
| OSCG | osc_clk | X4/Y94/OSCG |
| USRMCLK | flash clock | X0/Y95/USRMCLK |

The utilisation lines were these.

```
Info:           TRELLIS_IO:      38/    365    10%
Info:              EHXPLLL:       2/      4    50%
Info:              IOLOGIC:      13/    224     5%
Info:             SIOLOGIC:      11/    141     7%
Info:              CLKDIVF:       3/      4    75%
Info:            ECLKSYNCB:       3/     10    30%
Info:         ECLKBRIDGECS:       1/      2    50%
```

The configuration written by nextpnr sets DIFFRESISTOR on all 13 LVDS inputs, DEL_VALUE 11 on the 8 link data lanes and DEL_VALUE 39 on the 5 RGMII receive lanes.

## 3. Cause and fix

The output link was first given its own PLL at site LR, fed with the reference over the primary network, as the architecture proposed. Packing failed:

```
Info: Promoted 'output_phy.edge_clk' to bank 2 ECLK0.
Info: Promoted 'linkb_phy.eclk' to bank 3 ECLK0.
ERROR: failed to route bank 3 ECLK0 to X126/Y46/CLKDIV0.CLKI
```

The right side has two CLKDIVF cells, and the one of ECLK index n is shared by bank 2 ECLKn and bank 3 ECLKn (Trellis tile ECLK_R). nextpnr gives each bank its first free ECLK index, so the output link and link B both took ECLK0 and met at CLKDIV0. The same design without the link B gearing placed and routed, which shows that PLL LR does reach the bank 2 edge clock. The second try put the output PLL at site UR and moved the Ethernet PLL to LR, and failed with the same message.

nextpnr puts an edge clock on index 1 only when it arrives from the left-side ECLKBRIDGECS. The third try fed the output link from PLL UL CLKOS (200 MHz, VCO 600 MHz) through the bridge, with the unused bridge input CLK1 tied low. It failed because nextpnr tried to route the constant on dedicated edge clock wires:

```
ERROR: Unable to route edge clock source '$PACKER_GND_NET' to pin 'clocks.out_bridge.CLK1' using dedicated routing.
```

The fourth try drove both bridge inputs with the same clock and passed. The output link now uses bank 2 ECLK1 and CLKDIV1, link B keeps ECLK0 and CLKDIV0, and no pin moved. bc_clk then moved from CLKOS to CLKOS2 of PLL UL. The Ethernet PLL stayed at UR, and LL and LR are free. After this run a DCCA was added on bc_clk, because nextpnr left that single-load clock in fabric, and DELAYG cells were added on the RGMII receive lanes. The run above includes both.

| Try | Output link clock | Ethernet PLL | Result |
|---|---|---|---|
| 1 | PLL LR CLKOP, bank 2 ECLK0 | UR | pack error, CLKDIV0 taken by bank 2 and bank 3 |
| 2 | PLL UR CLKOP, bank 2 ECLK0 | LR | same pack error |
| 3 | PLL UL CLKOS, bridge, CLK1 tied low | UR | pack error, constant on the bridge input |
| 4 | PLL UL CLKOS, bridge, both inputs driven | UR | pass, bank 2 ECLK1 and CLKDIV1 |

## 4. Not checked

nextpnr does not time the I/O interfaces or any path between clocks, and this run reported no hold analysis. The cross-domain delays in its log belong to the dummy logic of the trial top and say nothing about the crossings of the image. The input and output budgets of the pin plan rest on assumed figures. Only seed 1 was run. The bitstream was packed but not loaded into a device.
