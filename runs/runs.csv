run,state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001_first_synthesis,rtl 6bd8b68 + flow work tree,1_synth,,,,,,8805.6,70539
002_power_grid,94bfd7e + work tree (first top),2_5_pdn failed (PDN-0179 then PSM-0069),,,,,,,
003_first_placement,94bfd7e + work tree (first top),3_2_repair failed supply check,+33.1,0,,,,9269.9,69370
003_first_placement,rtl 6bd8b68 + flow work tree,3_2_repair with scan_en unbuffered,+36.4,0,+11.7,0,,9037.5,68141
003_first_placement,rtl 6bd8b68 + flow work tree,3_2_repair,+36.4,0,+11.7,0,,9208.0,68755
004_floorplan_check,rtl 6bd8b68 + flow work tree,damaged copy rejected,,,,,,,
005_long_paths,rtl 9de47ea,3_2_repair,+62.5,0,,,,,68357
006_nslots6_placement,rtl cae11c5 (NSLOTS 6),3_2_repair,+8.4,0,+11.8,,,8272.0,62160
007_input_and_fill_paths,rtl 751cbfc,3_2_repair,+59.5,0,+12.0,,,,62349
008_first_route,rtl 6bd8b68 + flow work tree,4_1_cts,+12.9,0,+12.2,,,9892.9,74385
008_first_route,rtl 6bd8b68 + flow work tree,5_1_groute,-22.2,-56.8,+5.2,0,,9902.3,74476
008_first_route,rtl 6bd8b68 + flow work tree,6_final signoff FAIL,-40.9,-221.8,+4.6,0,117,9902.3,74476
009_nslots6_route,11963e7 + work tree (NSLOTS 6),5_1_groute,-6.0,-14.9,-7.7,0,,8903.6,67355
009_nslots6_route,11963e7 + work tree (NSLOTS 6),6_final (no sign-off run),-45.9,-87.0,-11.6,0,,8903.6,67355
010_grid_and_eco,a767b1b work tree (NSLOTS 6),4_1_cts,+39.6,0,+10.7,,,8823.8,66988
010_grid_and_eco,a767b1b work tree (NSLOTS 6),5_1_groute,+32.8,0,-1.3,0,,8853.9,67279
010_grid_and_eco,a767b1b work tree (NSLOTS 6),6_final signoff FAIL (clocks and stale pending rows),+37.5,0,+5.9,0,0,8857.0,67315
011_clock_eco,8faa9d0 from the routed layout of run 010,6_final signoff FAIL (record only),+38.6,0,+4.9,0,0,8859.2,67325
012_release,clean checkout of 84c8c88 (make signoff),6_final signoff PASS,+38.6,0,+4.9,0,0,8859.2,67325
013_scan_order,clean checkout of f090eff beside the locked folder (make signoff),6_final signoff FAIL (hold FF -7.8 ps; one endpoint),+47.4,0,-7.8,0,0,8566.9,64483
014_release_1_0,clean checkout of 1e0e3ef beside the locked folder moved to c451231 (make signoff and --release),6_final signoff PASS,+47.5,0,+5.0,0,0,8567.5,64490
015_release_1_1,clean checkout of 6f6325c beside the locked folder moved to cd4ac44 (make signoff; make eco1-signoff --record and --release),eco1 6_final signoff PASS,+43.4,0,+5.1,0,0,8607.1,64882
016_grade_clock_tree,grade 3_3_scan of a76525c (scratch folder; try 10),4_1_cts,+30.7,0,+2.8,,,8601.2,64623
016_grade_clock_tree,grade 3_3_scan of a76525c (scratch folder; try 11),4_1_cts,+16.5,0,+3.8,,,8607.2,64682
017_release_1_2,clean clone of b2b572e (first tree; stopped in detailed route),5_1_groute,-7.7,-12.7,-25.7,0,,8633.3,64937
017_release_1_2,clean clone moved to c365951 (second tree),5_1_groute,+19.7,0,-8.7,0,,8625.4,64867
017_release_1_2,clean clone moved to c365951 (second tree),5_3_eco failed (DRT-1231 pin access),+6.3,0,-9.3,,,8625.4,64867
017_release_1_2,clean clone moved to 9368a08 (third try of 5_3_eco),6_final signoff PASS,+7.0,0,+5.2,0,0,8631.1,64918
017_release_1_2,second clone of 1787b86 with run 015's build (make signoff; make eco1-signoff),6_final signoff PASS (releases 1.0 and 1.1),+47.5,0,+5.0,0,0,8567.5,64490
018_compact_trial,trial A of 491c24d (checkout build folder),trial_groute failed (GRT-0116 congestion; WNS and hold as placed),+73.9,0,+6.6,221,,8313.0,62747
018_compact_trial,trial B of 71ecf92 (checkout build folder),trial_groute with congestion (ideal clock; no repair),-176.5,-23638.2,+6.7,156,,8313.3,62764
018_compact_trial,trial C of 205d597 (checkout build folder),trial_groute (ideal clock; no repair),+7.1,0,+6.8,0,,8324.1,62844
019_release_1_3,clean clone of 71ecf92 (floorplan B; stopped in global route overflow),4_1_cts,+34.3,0,+1.3,,,,
019_release_1_3,clean clone moved to 205d597 (trial C settings),5_1_groute,+21.8,0,-21.7,0,,8622.0,64794
019_release_1_3,clean clone at 205d597,5_2_droute (1 router marker),-0.8,-0.8,-29.2,0,1,8622.0,64794
019_release_1_3,clean clone at 205d597 to 41d7259 (three tries),5_3_eco failed (DRT-1231 pin access),-0.8,-0.8,-29.2,,,8622.0,64794
019_release_1_3,clean clone moved to 83c2d8c (access points renewed),5_4_eco input (after 5_3_eco),-84.4,-4469.8,-11.9,,1,8650.7,65074
019_release_1_3,clean clone moved to c9ce9dd (clean-up route),6_final signoff FAIL (slack; clocks; routing; rebuilt),-35.0,-120.1,+3.2,0,1,8654.7,65113
019_release_1_3,second clone of 205d597 with runs 015 and 017 build folders,6_final signoff PASS (releases 1.0; 1.1; 1.2),+47.5,0,+5.0,0,0,8567.5,64490
020_release_1_3,clean clone at 93867f8 (keep-out strips over the well taps),3_2_repair failed (DPL-0033 placement check: 14 taps under the strips),,,,,,,
020_release_1_3,clean clone moved to 26305bd (own tree script),5_2_droute (no router marker),-0.8,-1.1,-0.9,0,0,8630.8,64920
020_release_1_3,clean clone at 6582bed (views of the first final layout),6_final signoff FAIL (clocks: 94.0 ps clock slew at TT after the ECO's leaf split),+6.2,0,+5.1,0,0,8638.4,65005
020_release_1_3,clean clone moved to abd476b (leaf splits regrouped; second ECO pass),6_final signoff PASS (--record; own clock spread 112.0 ps over its 110 ps target),+8.0,0,+5.0,0,0,8639.0,65010
021_compact_rebuild,clean clone of 863fc71 with an empty build folder,6_final signoff FAIL (rebuilt: the committed views are release 1.3's; own clock spread 123.0 ps over its 110 ps target),+5.7,0,+6.4,0,0,8638.2,65002
022_eco2,compact run 021 build folder (first edit: valids and bit 0 moved),3_repair_before (requests behind six new gates),-214.5,-53301.2,+5.7,0,,8642.0,65016
022_eco2,compact run 021 build folder (decode cone split; bit 0 flip from the address bits),3_repair_before,-18.1,-71.0,+5.7,0,,8642.0,65035
022_eco2,compact run 021 build folder at 0652ce1 (bank compare from the entry registers),6_final signoff PASS (--record; own clock spread 122.2 ps over its 110 ps target),+5.4,0,+5.7,0,0,8644.4,65054
022_eco2,clean clone at 0652ce1 with an empty build folder (release 1.0 stages then ECO 2),3_repair failed (DPL-0033 on the repair's own buffers; -79.5 ps before the repair),-79.5,-1756.1,+4.6,0,,8573.6,64541
023_eco2_releases,run 022 release 1.0 build folder at c4e578e (repair keeps released resizes in place),6_final signoff PASS (--record and --release),+12.0,0,+4.9,0,0,8574.0,64545
023_eco2_releases,grade rebuilt from a CI placement at cd697a7,6_final (release 1.2's figures repeated),+7.0,0,+5.2,0,0,8631.1,64918
023_eco2_releases,grade ECO 2 with the repair stage of c4e578e,3_repair failed (RSZ-0074 in the setup repair's buffer removal; -52.5 ps before the repair),-52.5,-876.1,+5.2,0,,8637.2,64970
023_eco2_releases,grade ECO 2 at 305eca3 (no buffer removal in the setup repair),6_final signoff PASS (--record; own register spread 100.0 ps over its 100 ps target),+5.9,0,+5.2,0,0,8637.7,64977
023_eco2_releases,release 1.0 build folder: ECO 1 stages (scripts as in release 1.1),6_final (release 1.1's figures repeated),+43.4,0,+5.1,0,0,8607.1,64882
023_eco2_releases,ECO 1 layout with ECO 2 at 305eca3,6_final signoff PASS (--record),+1.4,0,+5.0,0,0,8613.3,64934
