# written by make eco-report from the ECO run (flow/eco_report.py); the run fails when its list differs
[frozen]
start = "build/eco/base/build/flow/bellis_gmp_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the cells of the old next-state logic of the 72 changed receive-unit registers (blocks_to_oh and state[0] of each unit), left without a load by the patch and removed"
except = [
  "_102295_",
  "_102423_",
  "_102424_",
  "_102426_",
  "_102427_",
  "_102428_",
  "_102429_",
  "_102432_",
  "_103431_",
  "_103435_",
  "_103436_",
  "_103442_",
  "_103444_",
  "_103445_",
  "_103446_",
  "_103447_",
  "_103448_",
  "_103449_",
  "_103450_",
  "_103451_",
  "_103452_",
  "_103453_",
  "_103454_",
  "_103455_",
  "_103456_",
  "_103457_",
  "_103458_",
  "_103459_",
  "_103460_",
  "_103461_",
  "_103462_",
  "_103463_",
  "_103464_",
  "_103465_",
  "_103466_",
  "_103492_",
  "_103660_",
  "_103662_",
  "_104792_",
  "_104794_",
  "_104795_",
  "_107681_",
  "_107794_",
  "_107797_",
  "_107798_",
  "_109569_",
  "_115447_",
  "_115449_",
  "_115521_",
  "_115651_",
  "_115653_",
  "_115654_",
  "_115655_",
  "_115703_",
  "_115742_",
  "_115743_",
  "_115744_",
  "_115745_",
  "_115746_",
  "_115747_",
  "_115748_",
  "_115749_",
  "_115750_",
  "_115751_",
  "_115752_",
  "_115753_",
  "_115754_",
  "_115755_",
  "_115756_",
  "_115757_",
  "_115758_",
  "_115759_",
  "_115760_",
  "_115761_",
  "_115762_",
  "_115763_",
  "_115764_",
  "_115765_",
  "_115766_",
  "_115841_",
  "_115842_",
  "_115843_",
  "_115844_",
  "_115845_",
  "_115846_",
  "_115847_",
  "_115848_",
  "_115849_",
  "_115850_",
  "_115851_",
  "_115852_",
  "_115853_",
  "_115854_",
  "_115855_",
  "_115856_",
  "_115863_",
  "_115866_",
  "_115867_",
  "_115869_",
  "_115871_",
  "_115872_",
  "_115874_",
  "_115875_",
  "_115877_",
  "_115884_",
  "_116826_",
  "_116828_",
  "_116829_",
  "_116830_",
  "_116832_",
  "_116834_",
  "_116835_",
  "_116836_",
  "_116837_",
  "_116838_",
  "_116839_",
  "_116840_",
  "_116841_",
  "_116842_",
  "_116843_",
  "_116844_",
  "_116845_",
  "_116846_",
  "_116847_",
  "_116848_",
  "_116849_",
  "_116850_",
  "_116851_",
  "_116852_",
  "_116853_",
  "_116854_",
  "_116855_",
  "_116873_",
  "_116875_",
  "_116877_",
  "_116878_",
  "_116879_",
  "_116880_",
  "_116881_",
  "_116882_",
  "_116883_",
  "_116884_",
  "_116885_",
  "_116886_",
  "_116887_",
  "_116888_",
  "_116889_",
  "_116890_",
  "_116891_",
  "_116892_",
  "_116893_",
  "_116894_",
  "_116895_",
  "_116896_",
  "_116897_",
  "_116898_",
  "_116899_",
  "_116900_",
  "_116901_",
  "_116902_",
  "_116903_",
  "_116904_",
  "_116905_",
  "_116906_",
  "_116907_",
  "_116908_",
  "_116909_",
  "_116910_",
  "_116911_",
  "_116912_",
  "_116913_",
  "_116914_",
  "_116915_",
  "_116916_",
  "_116917_",
  "_116918_",
  "_116919_",
  "_116920_",
  "_116921_",
  "_116922_",
  "_116923_",
  "_116924_",
  "_116927_",
  "_116974_",
  "_116982_",
  "_116983_",
  "_116984_",
  "_116985_",
  "_116986_",
  "_116987_",
  "_117010_",
  "_118340_",
  "_118342_",
  "_118344_",
  "_118372_",
  "_118373_",
  "_118374_",
  "_118375_",
  "_118376_",
  "_118377_",
  "_118378_",
  "_118379_",
  "_118380_",
  "_118381_",
  "_118382_",
  "_118400_",
  "_118404_",
  "_118405_",
  "_118406_",
  "_118407_",
  "_118408_",
  "_118409_",
  "_118410_",
  "_118411_",
  "_118412_",
  "_118413_",
  "_118414_",
  "_118415_",
  "_118416_",
  "_118417_",
  "_118418_",
  "_118419_",
  "_118420_",
  "_118421_",
  "_118422_",
  "_118423_",
  "_118424_",
  "_118425_",
  "_118426_",
  "_118427_",
  "_118428_",
  "_118429_",
  "_118430_",
  "_118431_",
  "_118432_",
  "_118433_",
  "_118434_",
  "_128930_",
  "_128933_",
  "_128987_",
  "_128988_",
  "_128989_",
  "_128990_",
  "_128991_",
  "_128992_",
  "_128993_",
  "_129027_",
  "_129028_",
  "_129029_",
  "_129030_",
  "_129031_",
  "_129032_",
  "_129033_",
  "_129034_",
  "_129035_",
  "_129097_",
  "_129098_",
  "_129099_",
  "_129121_",
  "_129188_",
  "_129207_",
  "_129208_",
  "_129209_",
  "_129210_",
  "_129211_",
  "_129212_",
  "_129213_",
  "_129214_",
  "_129215_",
  "_129216_",
  "_129217_",
  "_129218_",
  "_129219_",
  "_129220_",
  "_130491_",
  "_130492_",
  "_130493_",
  "_130494_",
  "_130515_",
  "_130516_",
  "_130517_",
  "_130518_",
  "_130519_",
  "_130520_",
  "_130521_",
  "_130522_",
  "_130523_",
  "_130524_",
  "_130525_",
  "_130526_",
  "_130527_",
  "_130528_",
  "_130529_",
  "_130530_",
  "_130531_",
  "_130532_",
  "_130533_",
  "_130534_",
  "_130535_",
  "_130536_",
  "_130537_",
  "_130538_",
  "_130539_",
  "_130540_",
  "_130541_",
  "_130542_",
  "_130543_",
  "_130544_",
  "_130545_",
  "_130546_",
  "_130587_",
  "_130588_",
  "_130810_",
  "_130811_",
  "_132069_",
  "_132089_",
  "_132090_",
  "_132091_",
  "_132092_",
  "_132093_",
  "_132094_",
  "_133152_",
  "_133153_",
  "_133232_",
  "_135303_",
  "_142206_",
  "_142207_",
  "_142208_",
  "_142603_",
  "_142743_",
  "_142744_",
  "_142745_",
  "_142746_",
  "_142747_",
  "_142748_",
  "_142749_",
  "_142750_",
  "_142751_",
  "_142752_",
  "_142753_",
  "_142800_",
  "_142801_",
  "_143002_",
  "_143003_",
  "_143353_",
  "_143354_",
  "_143355_",
  "_143356_",
  "_143357_",
  "_143358_",
  "_143359_",
  "_143395_",
  "_143396_",
  "_143397_",
  "_143650_",
  "_143651_",
  "_143677_",
  "_143682_",
  "_143683_",
  "_143684_",
  "_143685_",
  "_143686_",
  "_143687_",
  "_143688_",
  "_143689_",
  "_143690_",
  "_143691_",
  "_143692_",
  "_143693_",
  "_143694_",
  "_143798_",
  "_143799_",
  "_143800_",
  "_143801_",
  "_143802_",
  "_143803_",
  "_145044_",
  "_145045_",
  "_145046_",
  "_145047_",
  "_145048_",
  "_145058_",
  "_145059_",
  "_145062_",
  "_150243_",
  "_150244_",
  "_150245_",
  "_150246_",
  "_150247_",
  "_150248_",
  "_150249_",
  "_150250_",
  "_150251_",
  "_150252_",
  "_150253_",
  "_150254_",
  "_150255_",
  "_150256_",
  "_150257_",
  "_150258_",
  "_150259_",
  "_150260_",
  "_150261_",
  "_150262_",
  "_150263_",
  "_150264_",
  "_150275_",
  "_150281_",
  "_151239_",
  "_151240_",
  "_151241_",
  "_151267_",
  "_151628_",
  "_151629_",
  "_151750_",
  "_151751_",
  "_151752_",
  "_153019_",
  "_153020_",
  "_153021_",
  "_153025_",
  "_153071_",
  "_153072_",
  "_153119_",
  "_153120_",
  "_153121_",
  "_153122_",
  "_153123_",
  "_153124_",
  "_153125_",
  "_153126_",
  "_153127_",
  "_153128_",
  "_153129_",
  "_153130_",
  "_153131_",
  "_153132_",
  "_153133_",
  "_153134_",
  "_153135_",
  "_153136_",
  "_153137_",
  "_153138_",
  "_153139_",
  "_153140_",
  "_153141_",
  "_153142_",
  "_153143_",
  "_153144_",
  "_153145_",
  "_153286_",
  "_153565_",
  "_153566_",
  "_153567_",
  "_153568_",
  "_153572_",
  "_153573_",
  "_153574_",
  "_153575_",
  "_153576_",
  "_153577_",
  "_153578_",
  "_153579_",
  "_153580_",
  "_153581_",
  "_153582_",
  "_153583_",
  "_153584_",
  "_153585_",
  "_153586_",
  "_153587_",
  "_153588_",
  "_153589_",
  "_153595_",
  "_153596_",
  "_153597_",
  "_153598_",
  "_153599_",
  "_153600_",
  "_153601_",
  "_153602_",
  "_153603_",
  "_153604_",
  "_153605_",
  "_153606_",
  "_153621_",
  "_155673_",
  "_155674_",
  "_155741_",
  "_155991_",
  "_155992_",
  "_155993_",
  "_155994_",
  "_155995_",
  "_155996_",
  "_155999_",
  "_156082_",
  "_156083_",
  "_156084_",
  "_156085_",
  "_156132_",
  "_156133_",
  "_156492_",
  "_156493_",
  "_156611_",
  "_157391_",
  "_158668_",
  "_158669_",
  "_158670_",
  "rebuffer5217",
  "rebuffer5218"
]
