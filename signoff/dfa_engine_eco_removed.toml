# ------------------------------------------------------------------
# dfa_engine_eco_removed.toml
# Cells removed by the ECO, written by make eco_removed
# ------------------------------------------------------------------

[frozen]
except = [
    "_34850_",
    "_34851_",
    "_34852_",
    "_34854_",
    "_34856_",
    "_34857_",
    "_34859_",
    "_34861_",
    "_34887_",
    "_36199_",
    "_36200_",
    "_36201_",
    "_36202_",
    "_36203_",
    "_36204_",
    "_36205_",
    "_36206_",
    "_36207_",
    "_36208_",
    "_36209_",
    "_36210_",
    "_36211_",
    "_36212_",
    "_36213_",
    "_36214_",
    "_36215_",
    "_36216_",
    "_36217_",
    "_36218_",
    "_36219_",
    "_36220_",
    "_36221_",
    "_36222_",
    "_36223_",
    "_36224_",
    "_36225_",
    "_36226_",
    "_36227_",
    "_36228_",
    "_36229_",
    "_36230_",
    "_36231_",
    "_36232_",
    "_36233_",
    "_36234_",
    "_36235_",
    "_36236_",
    "_36237_",
    "_36238_",
    "_36239_",
    "_36240_",
    "_36241_",
    "_36242_",
    "_36243_",
    "_36244_",
    "_36245_",
    "_36246_",
    "_36247_",
    "_36248_",
    "_36249_",
    "_36250_",
    "_36251_",
    "_36252_",
    "_36253_",
    "_36254_",
    "_36255_",
    "_36256_",
    "_36257_",
    "_36258_",
    "_36259_",
    "_36260_",
    "_36261_",
    "_36262_",
    "_36263_",
    "_36264_",
    "_36265_",
    "_36266_",
    "_36267_",
    "_36268_",
    "_36269_",
    "_36270_",
    "_36271_",
    "_36272_",
    "_36273_",
    "_36274_",
    "_36275_",
    "_36276_",
    "_36277_",
    "_36278_",
    "_36279_",
    "_36280_",
    "_36281_",
    "_36282_",
    "_36283_",
    "_36284_",
    "_36285_",
    "_36286_",
    "_36287_",
    "_36288_",
    "_36289_",
    "_36290_",
    "_36291_",
    "_36292_",
    "_36293_",
    "_36294_",
    "_36295_",
    "_36296_",
    "_36297_",
    "_36298_",
    "_36299_",
    "_36300_",
    "_36301_",
    "_36302_",
    "_36303_",
    "_36304_",
    "_36305_",
    "_36306_",
    "_36307_",
    "_36308_",
    "_36309_",
    "_36310_",
    "_36311_",
    "_36312_",
    "_36313_",
    "_36314_",
    "_36315_",
    "_36316_",
    "_36317_",
    "_36318_",
    "_36319_",
    "_36320_",
    "_36321_",
    "_36322_",
    "_36323_",
    "_36324_",
    "_36325_",
    "_36326_",
    "_36327_",
    "_36328_",
    "_36329_",
    "_36330_",
    "_36331_",
    "_36332_",
    "_36333_",
    "_36334_",
    "_36335_",
    "_36336_",
    "_36337_",
    "_36338_",
    "_36339_",
    "_36340_",
    "_36341_",
    "_36342_",
    "_36343_",
    "_36344_",
    "_36345_",
    "_36346_",
    "_36347_",
    "_36348_",
    "_36349_",
    "_36350_",
    "_36351_",
    "_36352_",
    "_36353_",
    "_36354_",
    "_36355_",
    "_36356_",
    "_36357_",
    "_36358_",
    "_36359_",
    "_36360_",
    "_36361_",
    "_36362_",
    "_36363_",
    "_36364_",
    "_36365_",
    "_36366_",
    "_36367_",
    "_36368_",
    "_36369_",
    "_36370_",
    "_36371_",
    "_36372_",
    "_36373_",
    "_36374_",
    "_36375_",
    "_36376_",
    "_36377_",
    "_36378_",
    "_36379_",
    "_36380_",
    "_36381_",
    "_36382_",
    "_36383_",
    "_36384_",
    "_36385_",
    "_36386_",
    "_36387_",
    "_36388_",
    "_36389_",
    "_36390_",
    "_36391_",
    "_36392_",
    "_36393_",
    "_36394_",
    "_36395_",
    "_36396_",
    "_36397_",
    "_36398_",
    "_36400_",
    "_36401_",
    "_36402_",
    "_36403_",
    "_36404_",
    "_36405_",
    "_36406_",
    "_36407_",
    "_36409_",
    "_36410_",
    "_36411_",
    "_36412_",
    "_36413_",
    "_36414_",
    "_36415_",
    "_36416_",
    "_36417_",
    "_36418_",
    "_36419_",
    "_36420_",
    "_36421_",
    "_36422_",
    "_36423_",
    "_36424_",
    "_36425_",
    "_36427_",
    "_36428_",
    "_36429_",
    "_36430_",
    "_36431_",
    "_36433_",
    "_36434_",
    "_36435_",
    "_36436_",
    "_36437_",
    "_36439_",
    "_36440_",
    "_36441_",
    "_36442_",
    "_36443_",
    "_36445_",
    "_36446_",
    "_36447_",
    "_36448_",
    "_36449_",
    "_36450_",
    "_36451_",
    "_36452_",
    "_36454_",
    "_36455_",
    "_36456_",
    "_36457_",
    "_36458_",
    "_36459_",
    "_36460_",
    "_36461_",
    "_36463_",
    "_36464_",
    "_36465_",
    "_36466_",
    "_36467_",
    "_36469_",
    "_36470_",
    "_36471_",
    "_36472_",
    "_36473_",
    "_36475_",
    "_36477_",
    "_36479_",
    "_36480_",
    "_36481_",
    "_36483_",
    "_36484_",
    "_36485_",
    "_36486_",
    "_36487_",
    "_36488_",
    "_36489_",
    "_36490_",
    "_36491_",
    "_36492_",
    "_36493_",
    "_36494_",
    "_36495_",
    "_36496_",
    "_36498_",
    "_36499_",
    "_36500_",
    "_36501_",
    "_36502_",
    "_36503_",
    "_36504_",
    "_36505_",
    "_36506_",
    "_36508_",
    "_36509_",
    "_36510_",
    "_36511_",
    "_36512_",
    "_36513_",
    "_36514_",
    "_36515_",
    "_36517_",
    "_36518_",
    "_36519_",
    "_36520_",
    "_36521_",
    "_36522_",
    "_36523_",
    "_36524_",
    "_36526_",
    "_36527_",
    "_36528_",
    "_36529_",
    "_36530_",
    "_36532_",
    "_36533_",
    "_36534_",
    "_36535_",
    "_36536_",
    "_36537_",
    "_36538_",
    "_36539_",
    "_36540_",
    "_36541_",
    "_36542_",
    "_36544_",
    "_36545_",
    "_36546_",
    "_36547_",
    "_36548_",
    "_36549_",
    "_36550_",
    "_36551_",
    "_36552_",
    "_36553_",
    "_36554_",
    "_36555_",
    "_36556_",
    "_36557_",
    "_36559_",
    "_36560_",
    "_36561_",
    "_36562_",
    "_36563_",
    "_36565_",
    "_36566_",
    "_36567_",
    "_36568_",
    "_36570_",
    "_36571_",
    "_36572_",
    "_36573_",
    "_36574_",
    "_36575_",
    "_36576_",
    "_36577_",
    "_36578_",
    "_36579_",
    "_36580_",
    "_36581_",
    "_36582_",
    "_36583_",
    "_36584_",
    "_36585_",
    "_36586_",
    "_36587_",
    "_36589_",
    "_36590_",
    "_36591_",
    "_36592_",
    "_36593_",
    "_36595_",
    "_36596_",
    "_36597_",
    "_36598_",
    "_36599_",
    "_36600_",
    "_36601_",
    "_36602_",
    "_36603_",
    "_36604_",
    "_36605_",
    "_36607_",
    "_36608_",
    "_36609_",
    "_36610_",
    "_36611_",
    "_36613_",
    "_36614_",
    "_36615_",
    "_36616_",
    "_36617_",
    "_36618_",
    "_36619_",
    "_36620_",
    "_36622_",
    "_36623_",
    "_36624_",
    "_36625_",
    "_36626_",
    "_36627_",
    "_36628_",
    "_36629_",
    "_36631_",
    "_36632_",
    "_36633_",
    "_36634_",
    "_36635_",
    "_36636_",
    "_36637_",
    "_36638_",
    "_36640_",
    "_36641_",
    "_36642_",
    "_36643_",
    "_36644_",
    "_36646_",
    "_36647_",
    "_36648_",
    "_36649_",
    "_36650_",
    "_36652_",
    "_36653_",
    "_36655_",
    "_36657_",
    "_36658_",
    "_36659_",
    "_36661_",
    "_36662_",
    "_36663_",
    "_36664_",
    "_36665_",
    "_36666_",
    "_36667_",
    "_36669_",
    "_36670_",
    "_36671_",
    "_36672_",
    "_36673_",
    "_36674_",
    "_36675_",
    "_36676_",
    "_36677_",
    "_36678_",
    "_36679_",
    "_36680_",
    "_36681_",
    "_36682_",
    "_36683_",
    "_36684_",
    "_36685_",
    "_36686_",
    "_36687_",
    "_36688_",
    "_36689_",
    "_36690_",
    "_36691_",
    "_36692_",
    "_36693_",
    "_36694_",
    "_36695_",
    "_36696_",
    "_36697_",
    "_36699_",
    "_36700_",
    "_36701_",
    "_36702_",
    "_36703_",
    "_36704_",
    "_36705_",
    "_36706_",
    "_36708_",
    "_36709_",
    "_36710_",
    "_36711_",
    "_36712_",
    "_36714_",
    "_36715_",
    "_36716_",
    "_36717_",
    "_36718_",
    "_36719_",
    "_36720_",
    "_36721_",
    "_36723_",
    "_36724_",
    "_36725_",
    "_36726_",
    "_36727_",
    "_36728_",
    "_36729_",
    "_36730_",
    "_36732_",
    "_36733_",
    "_36734_",
    "_36736_",
    "_36737_",
    "_36738_",
    "_36739_",
    "_36740_",
    "_36742_",
    "_36743_",
    "_36744_",
    "_36745_",
    "_36746_",
    "_36748_",
    "_36749_",
    "_36750_",
    "_36752_",
    "_36753_",
    "_36754_",
    "_36755_",
    "_36756_",
    "_36757_",
    "_36758_",
    "_36759_",
    "_36760_",
    "_36762_",
    "_36763_",
    "_36764_",
    "_36765_",
    "_36766_",
    "_36767_",
    "_36768_",
    "_36769_",
    "_36770_",
    "_36771_",
    "_36772_",
    "_36773_",
    "_36774_",
    "_36775_",
    "_36777_",
    "_36778_",
    "_36779_",
    "_36780_",
    "_36781_",
    "_36782_",
    "_36783_",
    "_36784_",
    "_36786_",
    "_36787_",
    "_36788_",
    "_36789_",
    "_36790_",
    "_36792_",
    "_36793_",
    "_36794_",
    "_36795_",
    "_36796_",
    "_36798_",
    "_36799_",
    "_36800_",
    "_36801_",
    "_36802_",
    "_36804_",
    "_36805_",
    "_36806_",
    "_36807_",
    "_36808_",
    "_36810_",
    "_36811_",
    "_36812_",
    "_36813_",
    "_36814_",
    "_36816_",
    "_36817_",
    "_36818_",
    "_36819_",
    "_36820_",
    "_36821_",
    "_36822_",
    "_36823_",
    "_36824_",
    "_36825_",
    "_36826_",
    "_36827_",
    "_36828_",
    "_36829_",
    "_36830_",
    "_36831_",
    "_36833_",
    "_36834_",
    "_36835_",
    "_36836_",
    "_36838_",
    "_36839_",
    "_36840_",
    "_36842_",
    "_36843_",
    "_36844_",
    "_36845_",
    "_36846_",
    "_36847_",
    "_36848_",
    "_36849_",
    "_36850_",
    "_36851_",
    "_36852_",
    "_36853_",
    "_36854_",
    "_36855_",
    "_36856_",
    "_36857_",
    "_36858_",
    "_36859_",
    "_36860_",
    "_36861_",
    "_36862_",
    "_36863_",
    "_36864_",
    "_36865_",
    "_36866_",
    "_36867_",
    "_36868_",
    "_36869_",
    "_36870_",
    "_36871_",
    "_36872_",
    "_36873_",
    "_36874_",
    "_36875_",
    "_36876_",
    "_36877_",
    "_36878_",
    "_36879_",
    "_36880_",
    "_36881_",
    "_36882_",
    "_36883_",
    "_36884_",
    "_36885_",
    "_36886_",
    "_36887_",
    "_36888_",
    "_36889_",
    "_36890_",
    "_36891_",
    "_36892_",
    "_36893_",
    "_36894_",
    "_36895_",
    "_36896_",
    "_36897_",
    "_36898_",
    "_36900_",
    "_36901_",
    "_36902_",
    "_36903_",
    "_36904_",
    "_36905_",
    "_36906_",
    "_36907_",
    "_36908_",
    "_36909_",
    "_36910_",
    "_36911_",
    "_36912_",
    "_36914_",
    "_36915_",
    "_36916_",
    "_36917_",
    "_36918_",
    "_36919_",
    "_36920_",
    "_36921_",
    "_36922_",
    "_36923_",
    "_36924_",
    "_36925_",
    "_36926_",
    "_36927_",
    "_36928_",
    "_36929_",
    "_36930_",
    "_36931_",
    "fanout5286",
    "fanout5287",
    "fanout5289",
    "hold11152",
    "hold11225",
    "hold11285",
    "hold11870",
    "hold11882",
    "hold11885",
    "hold11888",
    "hold11898",
    "hold11917",
    "hold11921",
    "hold11935",
    "hold11961",
    "hold11981",
    "hold12011",
    "hold12037",
    "load_slew5282",
    "load_slew5283",
    "load_slew5284",
    "load_slew5285",
    "load_slew5630",
    "rebuffer2895",
    "rebuffer2896",
    "rebuffer2897",
    "rebuffer2911",
    "remap7840",
    "remap7859",
    "remap7860",
    "remap7877",
    "remap7894",
    "remap7895",
    "remap7896",
    "remap7902",
    "remap7935",
    "remap7936",
    "remap7951",
    "remap7952",
    "remap7974",
    "remap7975",
    "remap7992",
    "remap7993",
    "remap8014",
    "remap8015",
    "remap8026",
    "remap8027",
    "remap8042",
    "remap8043",
    "remap8044",
    "remap8058",
    "remap8059",
    "remap8064",
    "remap8065",
    "remap8066",
    "remap8067",
    "remap8076",
    "remap8085",
    "remap8086",
    "remap8098",
    "remap8099",
    "remap8100",
    "remap8101",
    "remap8102",
    "remap8105",
    "remap8108",
    "remap8109",
    "remap8114",
    "remap8115",
    "remap8119",
    "remap8120",
    "remap8121",
    "remap8122",
    "remap8129",
    "remap8130",
    "remap8899",
    "remap8902",
    "remap8903",
    "remap8952",
    "remap8957",
    "remap8960",
    "remap8967",
    "remap8968",
    "remap8969",
    "remap8970",
    "remap8971",
    "remap8972",
    "remap8973",
]
