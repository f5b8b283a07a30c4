# Spare cells that release 1.5 uses, written by the fix's layout stage (eco/eco2/layout.tcl)
# instance master gate distance_um (to the farthest load)
spare_g18_sdff_1 SDFHx1_ASAP7_75t_R flop:drain_previous 15.79
spare_g18_sdff_2 SDFHx1_ASAP7_75t_R flop:deadline_missed 15.47
spare_g18_inv_2 INVx2_ASAP7_75t_R _054_ 0.92
spare_g04_nand2_2 NAND2x1_ASAP7_75t_R _055_ 0.65
spare_g04_inv_2 INVx2_ASAP7_75t_R _056_ 1.24
spare_g04_nand2_3 NAND2x1_ASAP7_75t_R _057_ 0.32
spare_g04_nor2_3 NOR2x1_ASAP7_75t_R _058_ 23.87
spare_g04_nand2_1 NAND2x1_ASAP7_75t_R _059_ 0.65
spare_g17_inv_1 INVx2_ASAP7_75t_R _060_ 1.03
spare_g11_nor2_3 NOR2x1_ASAP7_75t_R _061_ 17.71
spare_g11_nor2_2 NOR2x1_ASAP7_75t_R _062_ 0.54
spare_g11_nor2_1 NOR2x1_ASAP7_75t_R _063_ 0.65
spare_g11_nand2_3 NAND2x1_ASAP7_75t_R _064_ 18.47
spare_g11_nand2_2 NAND2x1_ASAP7_75t_R _065_ 12.42
spare_g11_nand2_1 NAND2x1_ASAP7_75t_R _066_ 12.96
spare_g12_nand2_1 NAND2x1_ASAP7_75t_R _067_ 0.97
spare_g12_nor2_3 NOR2x1_ASAP7_75t_R _068_ 0.32
spare_g12_nor2_2 NOR2x1_ASAP7_75t_R _069_ 0.43
spare_g12_nor2_1 NOR2x1_ASAP7_75t_R _070_ 17.39
spare_g17_nor2_3 NOR2x1_ASAP7_75t_R _071_ 0.97
spare_g17_nand2_1 NAND2x1_ASAP7_75t_R _072_ 18.47
spare_g12_nand2_2 NAND2x1_ASAP7_75t_R _073_ 17.01
spare_g17_inv_3 INVx2_ASAP7_75t_L _074_ 0.81
spare_g17_nor2_2 NOR2x1_ASAP7_75t_R _075_ 0.43
spare_g17_nor2_1 NOR2x1_ASAP7_75t_R _076_ 30.56
spare_g03_nand2_2 NAND2x1_ASAP7_75t_R _077_ 24.35
spare_g04_nor2_2 NOR2x1_ASAP7_75t_R _078_ 23.65
spare_g05_nand2_1 NAND2x1_ASAP7_75t_R _079_ 1.24
spare_g05_nand2_2 NAND2x1_ASAP7_75t_R _080_ 0.32
spare_g03_nand2_3 NAND2x1_ASAP7_75t_R _081_ 24.68
spare_g03_nand2_1 NAND2x1_ASAP7_75t_R _082_ 24.79
spare_g04_nor2_1 NOR2x1_ASAP7_75t_R _083_ 29.21
spare_g05_inv_1 INVx2_ASAP7_75t_R _084_ 0.59
spare_g05_nand2_3 NAND2x1_ASAP7_75t_R _085_ 0.65
spare_g05_nor2_1 NOR2x1_ASAP7_75t_R _086_ 17.44
spare_g12_nand2_3 NAND2x1_ASAP7_75t_R _087_ 17.87
spare_g05_nor2_2 NOR2x1_ASAP7_75t_R _088_ 35.42
spare_g05_nor2_3 NOR2x1_ASAP7_75t_R _089_ 17.44
spare_g13_nand2_1 NAND2x1_ASAP7_75t_R _090_ 0.76
spare_g13_inv_2 INVx2_ASAP7_75t_R _091_ 30.62
spare_g25_nand2_1 NAND2x1_ASAP7_75t_R _092_ 16.52
spare_g17_inv_2 INVx2_ASAP7_75t_R _093_ 1.24
spare_g17_nand2_3 NAND2x1_ASAP7_75t_R _094_ 29.70
spare_g13_nand2_3 NAND2x1_ASAP7_75t_R _095_ 0.32
spare_g13_nor2_1 NOR2x1_ASAP7_75t_R _096_ 0.97
spare_g13_nor2_2 NOR2x1_ASAP7_75t_R _097_ 0.32
spare_g13_nor2_3 NOR2x1_ASAP7_75t_R _098_ 0.65
spare_g13_nand2_2 NAND2x1_ASAP7_75t_R _099_ 1.08
spare_g13_aoi22_1 AOI22x1_ASAP7_75t_R _100_ 18.85
spare_g18_nor2_3 NOR2x1_ASAP7_75t_R _101_ 2.35
spare_g17_nand2_2 NAND2x1_ASAP7_75t_R _102_ 24.35
spare_g18_nor2_2 NOR2x1_ASAP7_75t_R _103_ 0.65
spare_g18_nand2_1 NAND2x1_ASAP7_75t_R _104_ 0.65
spare_g18_nor2_1 NOR2x1_ASAP7_75t_R _105_ 29.48
spare_g25_nand2_3 NAND2x1_ASAP7_75t_R _106_ 0.32
spare_g25_nor2_3 NOR2x1_ASAP7_75t_R _107_ 27.84
spare_g13_inv_4 INVx2_ASAP7_75t_L _108_ 17.06
spare_g18_nand2_3 NAND2x1_ASAP7_75t_R _109_ 22.55
spare_g32_buf_1 BUFx4_ASAP7_75t_R branch:reset_qn 35.18
