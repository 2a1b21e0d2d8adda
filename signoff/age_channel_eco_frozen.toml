# Frozen layout of release 1.1's partition, written by scripts/frozen_except.py from the released
# and the changed DEF; do not edit
[frozen]
start = "build/pnr/age_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the functional ECO of the credit token removes the cones of the registers whose function changed and the registers that the change drops, and adds the new cones and registers, whose clock pins join leaves of the released tree; every other cell keeps its place and every pin its shape"
except = [
  "_23919_",
  "_23923_",
  "_23924_",
  "_23925_",
  "_23926_",
  "_23927_",
  "_23928_",
  "_23952_",
  "_23996_",
  "_24009_",
  "_24031_",
  "_24032_",
  "_24033_",
  "_24034_",
  "_24036_",
  "_24037_",
  "_24038_",
  "_24039_",
  "_24041_",
  "_24044_",
  "_24045_",
  "_24052_",
  "_24068_",
  "_24070_",
  "_24072_",
  "_24073_",
  "_24074_",
  "_24075_",
  "_24076_",
  "_24077_",
  "_24078_",
  "_24098_",
  "_24099_",
  "_24100_",
  "_24101_",
  "_24102_",
  "_24106_",
  "_24107_",
  "_24130_",
  "_24131_",
  "_24132_",
  "_24133_",
  "_24138_",
  "_24160_",
  "_24161_",
  "_24163_",
  "_24165_",
  "_24169_",
  "_24173_",
  "_24175_",
  "_24177_",
  "_24178_",
  "_24180_",
  "_25287_",
  "_29028_",
  "_29029_",
  "_29033_",
  "_29035_",
  "_29036_",
  "_29045_",
  "_29050_",
  "_29053_",
  "_29056_",
  "_29059_",
  "_29062_",
  "_29065_",
  "_29068_",
  "_29071_",
  "_29074_",
  "_29077_",
  "_29080_",
  "_29083_",
  "_29086_",
  "_29089_",
  "_29092_",
  "_29095_",
  "_29098_",
  "_29101_",
  "_29104_",
  "_29107_",
  "_29110_",
  "_29113_",
  "_29116_",
  "_29119_",
  "_29122_",
  "_29125_",
  "_29128_",
  "_29131_",
  "_29134_",
  "_29137_",
  "_29582_",
  "_29583_",
  "_29584_",
  "_29585_",
  "_29586_",
  "_29587_",
  "_29588_",
  "_29590_",
  "_29591_",
  "_29592_",
  "_29595_",
  "_29598_",
  "_29599_",
  "_29600_",
  "_29601_",
  "_29602_",
  "_29603_",
  "_29604_",
  "_29605_",
  "_29606_",
  "_29607_",
  "_29608_",
  "_29609_",
  "_29610_",
  "_29611_",
  "_29612_",
  "_29613_",
  "_29614_",
  "_29615_",
  "_29616_",
  "_29617_",
  "_29618_",
  "_29619_",
  "_29620_",
  "_29621_",
  "_29622_",
  "_29623_",
  "_29624_",
  "_29625_",
  "_29626_",
  "_29627_",
  "_29628_",
  "_29629_",
  "_29630_",
  "_29631_",
  "_29632_",
  "_29633_",
  "_29634_",
  "_29635_",
  "_29636_",
  "_29637_",
  "_29638_",
  "_29639_",
  "_29640_",
  "_29641_",
  "_29642_",
  "_29643_",
  "_29644_",
  "_29645_",
  "_29646_",
  "_29647_",
  "_29648_",
  "_29649_",
  "_29650_",
  "_29651_",
  "_29652_",
  "_29653_",
  "_29654_",
  "_29655_",
  "_29656_",
  "_29657_",
  "_29658_",
  "_29659_",
  "_29660_",
  "_29661_",
  "_29662_",
  "_29663_",
  "_29664_",
  "_29665_",
  "_29666_",
  "_29667_",
  "_29668_",
  "_29669_",
  "_29670_",
  "_29671_",
  "_29672_",
  "_29673_",
  "_29674_",
  "_29675_",
  "_29676_",
  "_29677_",
  "_29678_",
  "_29679_",
  "_29680_",
  "_29681_",
  "_29682_",
  "_29684_",
  "_29685_",
  "_29686_",
  "_29687_",
  "_29688_",
  "_29689_",
  "_29690_",
  "_29691_",
  "_29692_",
  "_29693_",
  "_29694_",
  "_29695_",
  "_29696_",
  "_29697_",
  "_29698_",
  "_29699_",
  "_29700_",
  "_29701_",
  "_29702_",
  "_29703_",
  "_29704_",
  "_29705_",
  "_29706_",
  "_29707_",
  "_29708_",
  "_29709_",
  "_29710_",
  "_29711_",
  "_29712_",
  "_29713_",
  "_29714_",
  "_29716_",
  "_29717_",
  "_29718_",
  "_29719_",
  "_29720_",
  "_29721_",
  "_29722_",
  "_29723_",
  "_29724_",
  "_29725_",
  "_29726_",
  "_29727_",
  "_29728_",
  "_29729_",
  "_29730_",
  "_29731_",
  "_29732_",
  "_29733_",
  "_29734_",
  "_29735_",
  "_29736_",
  "_29737_",
  "_29738_",
  "_29739_",
  "_29740_",
  "_29741_",
  "_29742_",
  "_29743_",
  "_30306_",
  "_30307_",
  "_30308_",
  "_30309_",
  "_30310_",
  "_30311_",
  "_30314_",
  "_30316_",
  "_30317_",
  "_30318_",
  "_30319_",
  "_30320_",
  "_30321_",
  "_30322_",
  "_30323_",
  "_30324_",
  "_30325_",
  "_30326_",
  "_30327_",
  "_30328_",
  "_30329_",
  "_30330_",
  "_30331_",
  "_30332_",
  "_30333_",
  "_30334_",
  "_30335_",
  "_30336_",
  "_30337_",
  "_30338_",
  "_30339_",
  "_30340_",
  "_30341_",
  "_30342_",
  "_30343_",
  "_30344_",
  "_30345_",
  "_30346_",
  "_30347_",
  "_30348_",
  "_30349_",
  "_30350_",
  "_30351_",
  "_30352_",
  "_30353_",
  "_30354_",
  "_30355_",
  "_30356_",
  "_30357_",
  "_30358_",
  "_30359_",
  "_30360_",
  "_30361_",
  "_30362_",
  "_30363_",
  "_30364_",
  "_30365_",
  "_30366_",
  "_30367_",
  "_30368_",
  "_30369_",
  "_30370_",
  "_30371_",
  "_30372_",
  "_30373_",
  "_30374_",
  "_30375_",
  "_30376_",
  "_30377_",
  "_30378_",
  "_30379_",
  "_30380_",
  "_30381_",
  "_30382_",
  "_30383_",
  "_30384_",
  "_30385_",
  "_30386_",
  "_30387_",
  "_30388_",
  "_30389_",
  "_30391_",
  "_30392_",
  "_30393_",
  "_30394_",
  "_30395_",
  "_30396_",
  "_30397_",
  "_30398_",
  "_30399_",
  "_30400_",
  "_30401_",
  "_30402_",
  "_30403_",
  "_30404_",
  "_30405_",
  "_30406_",
  "_30407_",
  "_30408_",
  "_30409_",
  "_30410_",
  "_30411_",
  "_30412_",
  "_30413_",
  "_30414_",
  "_30415_",
  "_30416_",
  "_30417_",
  "_30418_",
  "_30419_",
  "_30420_",
  "_30421_",
  "_30422_",
  "_30423_",
  "_30424_",
  "_30425_",
  "_30426_",
  "_30427_",
  "_30428_",
  "_30429_",
  "_30430_",
  "_30431_",
  "_30432_",
  "_30433_",
  "_30434_",
  "_30435_",
  "_30436_",
  "_30438_",
  "_30439_",
  "_30440_",
  "_30441_",
  "_30442_",
  "_30443_",
  "_30444_",
  "_30445_",
  "_30446_",
  "_30447_",
  "_30448_",
  "_30449_",
  "_30450_",
  "_30451_",
  "_30452_",
  "_30453_",
  "_30454_",
  "_30455_",
  "_30456_",
  "_30457_",
  "_30458_",
  "_30459_",
  "_30460_",
  "_30461_",
  "_30462_",
  "_30463_",
  "_30464_",
  "_30465_",
  "_30466_",
  "_30467_",
  "_30468_",
  "_30469_",
  "_30470_",
  "_30471_",
  "_30472_",
  "_30473_",
  "_30474_",
  "_30475_",
  "_30476_",
  "_30477_",
  "_30478_",
  "_30479_",
  "_30480_",
  "_30481_",
  "_30482_",
  "_30483_",
  "_30484_",
  "_30485_",
  "_30486_",
  "_30487_",
  "_30488_",
  "_30489_",
  "_30490_",
  "_30491_",
  "_30492_",
  "_30493_",
  "_30494_",
  "_30495_",
  "_30496_",
  "_30497_",
  "_30498_",
  "_30499_",
  "_30500_",
  "_30501_",
  "_30502_",
  "_30503_",
  "_30504_",
  "_30505_",
  "_30506_",
  "_30507_",
  "_30508_",
  "_30509_",
  "_30510_",
  "_30511_",
  "_30512_",
  "_30513_",
  "_30514_",
  "_30515_",
  "_30516_",
  "_30517_",
  "_30518_",
  "_30519_",
  "_30520_",
  "_30521_",
  "_30522_",
  "_30523_",
  "_30524_",
  "_30525_",
  "_30526_",
  "_30527_",
  "_30528_",
  "_30529_",
  "_30530_",
  "_30531_",
  "_30532_",
  "_30533_",
  "_30534_",
  "_30535_",
  "_30536_",
  "_30537_",
  "_30538_",
  "_30539_",
  "_30540_",
  "_30541_",
  "_30542_",
  "_30543_",
  "_30544_",
  "_30545_",
  "_30546_",
  "_30547_",
  "_30548_",
  "_30549_",
  "_30550_",
  "_30551_",
  "_30552_",
  "_30553_",
  "_30554_",
  "_30555_",
  "_30556_",
  "_30557_",
  "_30558_",
  "_30559_",
  "_30560_",
  "_30561_",
  "_30562_",
  "_30563_",
  "_30564_",
  "_30565_",
  "_30566_",
  "_30567_",
  "_30568_",
  "_30569_",
  "_30570_",
  "_30571_",
  "_30572_",
  "_30573_",
  "_30574_",
  "_30576_",
  "_30577_",
  "_30578_",
  "_30579_",
  "_30580_",
  "_30581_",
  "_30582_",
  "_30583_",
  "_30584_",
  "_30585_",
  "_30586_",
  "_30587_",
  "_30588_",
  "_30589_",
  "_30590_",
  "_30591_",
  "_30592_",
  "_30593_",
  "_30594_",
  "_30595_",
  "_30596_",
  "_30597_",
  "_30598_",
  "_30599_",
  "_30600_",
  "_30601_",
  "_30602_",
  "_30603_",
  "_30604_",
  "_30605_",
  "_30606_",
  "_30607_",
  "_30608_",
  "_30609_",
  "_30610_",
  "_30611_",
  "_30612_",
  "_30613_",
  "_30614_",
  "_30615_",
  "_30616_",
  "_30617_",
  "_30618_",
  "_30619_",
  "_30620_",
  "_30621_",
  "_30622_",
  "_30623_",
  "_30624_",
  "_30625_",
  "_30626_",
  "_30627_",
  "_30628_",
  "_30629_",
  "_30630_",
  "_30631_",
  "_30632_",
  "_30633_",
  "_30634_",
  "_30635_",
  "_30636_",
  "_30637_",
  "_30638_",
  "_30639_",
  "_30640_",
  "_30641_",
  "_30642_",
  "_30643_",
  "_30644_",
  "_30645_",
  "_30646_",
  "_30647_",
  "_30648_",
  "_30649_",
  "_30650_",
  "_30651_",
  "_30652_",
  "_30653_",
  "_30654_",
  "_30655_",
  "_30656_",
  "_30657_",
  "_30658_",
  "_30659_",
  "_30660_",
  "_30661_",
  "_30662_",
  "_30663_",
  "_30664_",
  "_30665_",
  "_30666_",
  "_30667_",
  "_30668_",
  "_30669_",
  "_30670_",
  "_30671_",
  "_30672_",
  "_30673_",
  "_30674_",
  "_30675_",
  "_30676_",
  "_30677_",
  "_30678_",
  "_30679_",
  "_30680_",
  "_30681_",
  "_30682_",
  "_30683_",
  "_30684_",
  "_30685_",
  "_30686_",
  "_30687_",
  "_30688_",
  "_30689_",
  "_30690_",
  "_30691_",
  "_30692_",
  "_30693_",
  "_30694_",
  "_30695_",
  "_30696_",
  "_30697_",
  "_30698_",
  "_30699_",
  "_30700_",
  "_30701_",
  "_30702_",
  "_30703_",
  "_30704_",
  "_30705_",
  "_30708_",
  "_30709_",
  "_30710_",
  "_30711_",
  "_30712_",
  "_30713_",
  "_30714_",
  "_30715_",
  "_30716_",
  "_30717_",
  "_30719_",
  "_30720_",
  "_30721_",
  "_30722_",
  "_30723_",
  "_30724_",
  "_30725_",
  "_30726_",
  "_30727_",
  "_30728_",
  "_30730_",
  "_30731_",
  "_30732_",
  "_30733_",
  "_30734_",
  "_30735_",
  "_30736_",
  "_30737_",
  "_30738_",
  "_30739_",
  "_30740_",
  "_30741_",
  "_30742_",
  "_30743_",
  "_30744_",
  "_30745_",
  "_30746_",
  "_30747_",
  "_30748_",
  "_30749_",
  "_30750_",
  "_30751_",
  "_30752_",
  "_30753_",
  "_30755_",
  "_30756_",
  "_30757_",
  "_30758_",
  "_30759_",
  "_30760_",
  "_30761_",
  "_30762_",
  "_30763_",
  "_30764_",
  "_30765_",
  "_30766_",
  "_30767_",
  "_30768_",
  "_30769_",
  "_30770_",
  "_30771_",
  "_30772_",
  "_30773_",
  "_30774_",
  "_30775_",
  "_30776_",
  "_30777_",
  "_30778_",
  "_30781_",
  "_30782_",
  "_30783_",
  "_30784_",
  "_30785_",
  "_30786_",
  "_30787_",
  "_30788_",
  "_30789_",
  "_30790_",
  "_30791_",
  "_30792_",
  "_30793_",
  "_30794_",
  "_30796_",
  "_30797_",
  "_30798_",
  "_30799_",
  "_30800_",
  "_30801_",
  "_30802_",
  "_30803_",
  "_30804_",
  "_30805_",
  "_30806_",
  "_30807_",
  "_30808_",
  "_30809_",
  "_30810_",
  "_30811_",
  "_30812_",
  "_30813_",
  "_30814_",
  "_30815_",
  "_30816_",
  "_30817_",
  "_30818_",
  "_30819_",
  "_30820_",
  "_30821_",
  "_30822_",
  "_30823_",
  "_30824_",
  "_30825_",
  "_30826_",
  "_30827_",
  "_30828_",
  "_30829_",
  "_30830_",
  "_30831_",
  "_30833_",
  "_30834_",
  "_30835_",
  "_30836_",
  "_30837_",
  "_30838_",
  "_30839_",
  "_30840_",
  "_30841_",
  "_30842_",
  "_30843_",
  "_30844_",
  "_30845_",
  "_30846_",
  "_30847_",
  "_30848_",
  "_30849_",
  "_30850_",
  "_30851_",
  "_30852_",
  "_30853_",
  "_30854_",
  "_30855_",
  "_30856_",
  "_30857_",
  "_30858_",
  "_30859_",
  "_30860_",
  "_30861_",
  "_30862_",
  "_30863_",
  "_30864_",
  "_30868_",
  "_30869_",
  "_30870_",
  "_30871_",
  "_30872_",
  "_30873_",
  "_30874_",
  "_30875_",
  "_30979_",
  "_30980_",
  "_30981_",
  "_30983_",
  "_30984_",
  "_30985_",
  "_30997_",
  "_31000_",
  "_31003_",
  "_31006_",
  "_31009_",
  "_31012_",
  "_31015_",
  "_31018_",
  "_31021_",
  "_31024_",
  "_31027_",
  "_31030_",
  "_31033_",
  "_31036_",
  "_31039_",
  "_31042_",
  "_31045_",
  "_31063_",
  "_31066_",
  "_31069_",
  "_31072_",
  "_31075_",
  "_31078_",
  "_31081_",
  "_31084_",
  "_31339_",
  "_31340_",
  "_31341_",
  "_33904_",
  "_33907_",
  "_33909_",
  "_33910_",
  "_33912_",
  "_33913_",
  "_33914_",
  "_33915_",
  "_33916_",
  "_33917_",
  "_33918_",
  "_33919_",
  "_33920_",
  "_33921_",
  "_33922_",
  "_33923_",
  "_33924_",
  "_33926_",
  "_33928_",
  "_33929_",
  "_33930_",
  "_33931_",
  "_33932_",
  "_33933_",
  "_33934_",
  "_33935_",
  "_33936_",
  "_33937_",
  "_33938_",
  "_33939_",
  "_33940_",
  "_33941_",
  "_33942_",
  "_33944_",
  "_33945_",
  "_33946_",
  "_33947_",
  "_33948_",
  "_33950_",
  "_33951_",
  "_33952_",
  "_33957_",
  "_33958_",
  "_33959_",
  "_33960_",
  "_33961_",
  "_33962_",
  "_33963_",
  "_33964_",
  "_33966_",
  "_33967_",
  "_33968_",
  "_33969_",
  "_33970_",
  "_33971_",
  "_33972_",
  "_33973_",
  "_33974_",
  "_33975_",
  "_33976_",
  "_33977_",
  "_33978_",
  "_33979_",
  "_33980_",
  "_33981_",
  "_33983_",
  "_33986_",
  "_33987_",
  "_33988_",
  "_33989_",
  "_33990_",
  "_33991_",
  "_33992_",
  "_33993_",
  "_33994_",
  "_33995_",
  "_33996_",
  "_33997_",
  "_33998_",
  "_33999_",
  "_34000_",
  "_34001_",
  "_34002_",
  "_34003_",
  "_34004_",
  "_34005_",
  "_34006_",
  "_34007_",
  "_34008_",
  "_34009_",
  "_34010_",
  "_34011_",
  "_34012_",
  "_34017_",
  "_34018_",
  "_34019_",
  "_34020_",
  "_34021_",
  "_34022_",
  "_34023_",
  "_34024_",
  "_34025_",
  "_34026_",
  "_34027_",
  "_34028_",
  "_34029_",
  "_34030_",
  "_34031_",
  "_34032_",
  "_34033_",
  "_34034_",
  "_34035_",
  "_34036_",
  "_34037_",
  "_34038_",
  "_34039_",
  "_34040_",
  "_34041_",
  "_34042_",
  "_34044_",
  "_34045_",
  "_34046_",
  "_34047_",
  "_34048_",
  "_34049_",
  "_34050_",
  "_34051_",
  "_34052_",
  "_34053_",
  "_34054_",
  "_34055_",
  "_34056_",
  "_34057_",
  "_34058_",
  "_34059_",
  "_34060_",
  "_34061_",
  "_34062_",
  "_34063_",
  "_34064_",
  "_34065_",
  "_34066_",
  "_34067_",
  "_34068_",
  "_34078_",
  "_34079_",
  "_34080_",
  "_34081_",
  "_34082_",
  "_34083_",
  "_34084_",
  "_34085_",
  "_34086_",
  "_34087_",
  "_34088_",
  "_34089_",
  "_34090_",
  "_34091_",
  "_34092_",
  "_34094_",
  "_34095_",
  "_34096_",
  "_34097_",
  "_34098_",
  "_34099_",
  "_34100_",
  "_34101_",
  "_34102_",
  "_34103_",
  "_34104_",
  "_34105_",
  "_34106_",
  "_34107_",
  "_34108_",
  "_34109_",
  "_34110_",
  "_34111_",
  "_34112_",
  "_34113_",
  "_34114_",
  "_34115_",
  "_34116_",
  "_34117_",
  "_34118_",
  "_34119_",
  "_34409_",
  "_34457_",
  "_34458_",
  "_34459_",
  "_34460_",
  "_34468_",
  "_34469_",
  "_34474_",
  "_34475_",
  "_34480_",
  "_34481_",
  "_34486_",
  "_34487_",
  "_34492_",
  "_34493_",
  "_35108_",
  "_35109_",
  "_35110_",
  "_35111_",
  "_35112_",
  "_35113_",
  "_35168_",
  "_35169_",
  "_35170_",
  "_35171_",
  "_35172_",
  "_35173_",
  "_35176_",
  "_35178_",
  "_35179_",
  "_35180_",
  "_35181_",
  "_35182_",
  "_35183_",
  "_35184_",
  "_35185_",
  "_35186_",
  "_35187_",
  "_35188_",
  "_35189_",
  "_35190_",
  "_35191_",
  "_35192_",
  "_35193_",
  "_35194_",
  "_35195_",
  "_35196_",
  "_35197_",
  "_35198_",
  "_35199_",
  "_35200_",
  "_35201_",
  "_35202_",
  "_35203_",
  "_35204_",
  "_35205_",
  "_35206_",
  "_35207_",
  "_35208_",
  "_35209_",
  "_35210_",
  "_35211_",
  "_35212_",
  "_35213_",
  "_35214_",
  "_35215_",
  "_35216_",
  "_35217_",
  "_35218_",
  "_35219_",
  "_35220_",
  "_35222_",
  "_35223_",
  "_35224_",
  "_35225_",
  "_35226_",
  "_35227_",
  "_35228_",
  "_35229_",
  "_35230_",
  "_35231_",
  "_35232_",
  "_35233_",
  "_35234_",
  "_35236_",
  "_35237_",
  "_35238_",
  "_35239_",
  "_35240_",
  "_35241_",
  "_35242_",
  "_35243_",
  "_35244_",
  "_35245_",
  "_35246_",
  "_35247_",
  "_35248_",
  "_35249_",
  "_35250_",
  "_35251_",
  "_35252_",
  "_35253_",
  "_35254_",
  "_35255_",
  "_35256_",
  "_35257_",
  "_35258_",
  "_35259_",
  "_35260_",
  "_35261_",
  "_35262_",
  "_35263_",
  "_35264_",
  "_35265_",
  "_35266_",
  "_35267_",
  "_35268_",
  "_35269_",
  "_35270_",
  "_35271_",
  "_35272_",
  "_35273_",
  "_35274_",
  "_35275_",
  "_35276_",
  "_35277_",
  "_35278_",
  "_35279_",
  "_35280_",
  "_35281_",
  "_35282_",
  "_35283_",
  "_35284_",
  "_35285_",
  "_35286_",
  "_35287_",
  "_35288_",
  "_35289_",
  "_35290_",
  "_35292_",
  "_35293_",
  "_35294_",
  "_35295_",
  "_35296_",
  "_35297_",
  "_35298_",
  "_35299_",
  "_35300_",
  "_35301_",
  "_35302_",
  "_35303_",
  "_35304_",
  "_35305_",
  "_35306_",
  "_35307_",
  "_35308_",
  "_35309_",
  "_35310_",
  "_35311_",
  "_35312_",
  "_35313_",
  "_35314_",
  "_35315_",
  "_35316_",
  "_35317_",
  "_35318_",
  "_35319_",
  "_35320_",
  "_35321_",
  "_35322_",
  "_35323_",
  "_35324_",
  "_35325_",
  "_35326_",
  "_35327_",
  "_35328_",
  "_35329_",
  "_35330_",
  "_35331_",
  "_35332_",
  "_35333_",
  "_35334_",
  "_35335_",
  "_35336_",
  "_35337_",
  "_35338_",
  "_35339_",
  "_35340_",
  "_35341_",
  "_35342_",
  "_35343_",
  "_35344_",
  "_35345_",
  "_35346_",
  "_35347_",
  "_35348_",
  "_35349_",
  "_35350_",
  "_35351_",
  "_35352_",
  "_35353_",
  "_35354_",
  "_35355_",
  "_35356_",
  "_35357_",
  "_35358_",
  "_35359_",
  "_35360_",
  "_35361_",
  "_35362_",
  "_35363_",
  "_35364_",
  "_35365_",
  "_35366_",
  "_35367_",
  "_35368_",
  "_35369_",
  "_35370_",
  "_35371_",
  "_35372_",
  "_35373_",
  "_35374_",
  "_35375_",
  "_35376_",
  "_35377_",
  "_35378_",
  "_35379_",
  "_35380_",
  "_35381_",
  "_35383_",
  "_35384_",
  "_35385_",
  "_35386_",
  "_35387_",
  "_35389_",
  "_35390_",
  "_35391_",
  "_35392_",
  "_35394_",
  "_35395_",
  "_35419_",
  "_35420_",
  "_35421_",
  "_35422_",
  "_35444_",
  "_35445_",
  "_35449_",
  "_35457_",
  "_35468_",
  "_35469_",
  "_35470_",
  "_35471_",
  "_35472_",
  "_35492_",
  "_35493_",
  "_35494_",
  "_35495_",
  "_35496_",
  "_35497_",
  "_35520_",
  "_35521_",
  "_35522_",
  "_35545_",
  "_35546_",
  "_35547_",
  "_35548_",
  "_35549_",
  "_35551_",
  "_35573_",
  "_35574_",
  "_35575_",
  "_35598_",
  "_35599_",
  "_35600_",
  "_35601_",
  "_35603_",
  "_35604_",
  "_35605_",
  "_35607_",
  "_35609_",
  "_35613_",
  "_35614_",
  "_35615_",
  "_35616_",
  "_35617_",
  "_35618_",
  "_35620_",
  "_35621_",
  "_35622_",
  "_35623_",
  "_35624_",
  "_35625_",
  "_35626_",
  "_35627_",
  "_35628_",
  "_35629_",
  "_35630_",
  "_35631_",
  "_35632_",
  "_35633_",
  "_35635_",
  "_35638_",
  "_35639_",
  "_35642_",
  "_35643_",
  "_35644_",
  "_35645_",
  "_35646_",
  "_35647_",
  "_35649_",
  "_35650_",
  "_35651_",
  "_35652_",
  "_35653_",
  "_35654_",
  "_35655_",
  "_35657_",
  "_35658_",
  "_35659_",
  "_35660_",
  "_35661_",
  "_35662_",
  "_35663_",
  "_35664_",
  "_35665_",
  "_35666_",
  "_35667_",
  "_35668_",
  "_35669_",
  "_35670_",
  "_35673_",
  "_35674_",
  "_35675_",
  "_35676_",
  "_35677_",
  "_35678_",
  "_35679_",
  "_35680_",
  "_35681_",
  "_35682_",
  "_35683_",
  "_35684_",
  "_35685_",
  "_35686_",
  "_35687_",
  "_35688_",
  "_35689_",
  "_35692_",
  "_35693_",
  "_35694_",
  "_35695_",
  "_35696_",
  "_35697_",
  "_35698_",
  "_35699_",
  "_35700_",
  "_35701_",
  "_35702_",
  "_35703_",
  "_35706_",
  "_35707_",
  "_35709_",
  "_35710_",
  "_35711_",
  "_35712_",
  "_35713_",
  "_35714_",
  "_35716_",
  "_35717_",
  "_35719_",
  "_35720_",
  "_35721_",
  "_35726_",
  "_35728_",
  "_35730_",
  "_35731_",
  "_35732_",
  "_35733_",
  "_35734_",
  "_35735_",
  "_35736_",
  "_35737_",
  "_35738_",
  "_35739_",
  "_35740_",
  "_35741_",
  "_35742_",
  "_35743_",
  "_35744_",
  "_35745_",
  "_35746_",
  "_35747_",
  "_35748_",
  "_35749_",
  "_35750_",
  "_35751_",
  "_35752_",
  "_35753_",
  "_35758_",
  "_35760_",
  "_35762_",
  "_35763_",
  "_35764_",
  "_35765_",
  "_35766_",
  "_35767_",
  "_35768_",
  "_35769_",
  "_35770_",
  "_35771_",
  "_35772_",
  "_35773_",
  "_35774_",
  "_35775_",
  "_35776_",
  "_35777_",
  "_35778_",
  "_35779_",
  "_35780_",
  "_35781_",
  "_35782_",
  "_35783_",
  "_35784_",
  "_35785_",
  "_35790_",
  "_35792_",
  "_35794_",
  "_35795_",
  "_35796_",
  "_35797_",
  "_35798_",
  "_35799_",
  "_35800_",
  "_35801_",
  "_35802_",
  "_35803_",
  "_35804_",
  "_35805_",
  "_35806_",
  "_35807_",
  "_35808_",
  "_35809_",
  "_35810_",
  "_35811_",
  "_35812_",
  "_35813_",
  "_35814_",
  "_35815_",
  "_35816_",
  "_35817_",
  "_35822_",
  "_35824_",
  "_35826_",
  "_35827_",
  "_35828_",
  "_35829_",
  "_35830_",
  "_35831_",
  "_35832_",
  "_35833_",
  "_35834_",
  "_35835_",
  "_35836_",
  "_35837_",
  "_35838_",
  "_35839_",
  "_35840_",
  "_35841_",
  "_35842_",
  "_35843_",
  "_35844_",
  "_35845_",
  "_35846_",
  "_35847_",
  "_35848_",
  "_35849_",
  "_35854_",
  "_35856_",
  "_35858_",
  "_35859_",
  "_35860_",
  "_35861_",
  "_35862_",
  "_35863_",
  "_35864_",
  "_35865_",
  "_35866_",
  "_35867_",
  "_35868_",
  "_35869_",
  "_35870_",
  "_35871_",
  "_35872_",
  "_35873_",
  "_35874_",
  "_35875_",
  "_35876_",
  "_35877_",
  "_35878_",
  "_35879_",
  "_35880_",
  "_35881_",
  "_35886_",
  "_35888_",
  "_35890_",
  "_35891_",
  "_35892_",
  "_35893_",
  "_35894_",
  "_35895_",
  "_35896_",
  "_35897_",
  "_35898_",
  "_35899_",
  "_35900_",
  "_35901_",
  "_35902_",
  "_35903_",
  "_35904_",
  "_35905_",
  "_35906_",
  "_35907_",
  "_35908_",
  "_35909_",
  "_35910_",
  "_35911_",
  "_35912_",
  "_35913_",
  "_35918_",
  "_35920_",
  "_35922_",
  "_35923_",
  "_35924_",
  "_35925_",
  "_35926_",
  "_35927_",
  "_35928_",
  "_35929_",
  "_35930_",
  "_35931_",
  "_35932_",
  "_35933_",
  "_35934_",
  "_35935_",
  "_35936_",
  "_35937_",
  "_35938_",
  "_35939_",
  "_35940_",
  "_35941_",
  "_35942_",
  "_35943_",
  "_35944_",
  "_35945_",
  "_35950_",
  "_35952_",
  "_35954_",
  "_35955_",
  "_35956_",
  "_35957_",
  "_35958_",
  "_35959_",
  "_35960_",
  "_35961_",
  "_35962_",
  "_35963_",
  "_35964_",
  "_35965_",
  "_35966_",
  "_35967_",
  "_35968_",
  "_35969_",
  "_35970_",
  "_35971_",
  "_35972_",
  "_35973_",
  "_35974_",
  "_35975_",
  "_35976_",
  "_35977_",
  "_35982_",
  "_35984_",
  "_35986_",
  "_35987_",
  "_35988_",
  "_35989_",
  "_35990_",
  "_35991_",
  "_35992_",
  "_35993_",
  "_35994_",
  "_35995_",
  "_35996_",
  "_35997_",
  "_35998_",
  "_35999_",
  "_36000_",
  "_36001_",
  "_36002_",
  "_36003_",
  "_36004_",
  "_36005_",
  "_36006_",
  "_36007_",
  "_36008_",
  "_36009_",
  "_36014_",
  "_36016_",
  "_36018_",
  "_36019_",
  "_36020_",
  "_36021_",
  "_36022_",
  "_36023_",
  "_36024_",
  "_36025_",
  "_36026_",
  "_36027_",
  "_36028_",
  "_36029_",
  "_36030_",
  "_36031_",
  "_36032_",
  "_36033_",
  "_36034_",
  "_36035_",
  "_36036_",
  "_36037_",
  "_36038_",
  "_36039_",
  "_36040_",
  "_36041_",
  "_36046_",
  "_36048_",
  "_36050_",
  "_36051_",
  "_36052_",
  "_36053_",
  "_36054_",
  "_36055_",
  "_36056_",
  "_36057_",
  "_36058_",
  "_36059_",
  "_36060_",
  "_36061_",
  "_36062_",
  "_36063_",
  "_36064_",
  "_36065_",
  "_36066_",
  "_36067_",
  "_36068_",
  "_36069_",
  "_36070_",
  "_36071_",
  "_36072_",
  "_36073_",
  "_36078_",
  "_36080_",
  "_36082_",
  "_36083_",
  "_36084_",
  "_36085_",
  "_36086_",
  "_36087_",
  "_36088_",
  "_36089_",
  "_36090_",
  "_36091_",
  "_36092_",
  "_36093_",
  "_36094_",
  "_36095_",
  "_36096_",
  "_36097_",
  "_36098_",
  "_36099_",
  "_36100_",
  "_36101_",
  "_36102_",
  "_36103_",
  "_36104_",
  "_36105_",
  "_36110_",
  "_36112_",
  "_36114_",
  "_36115_",
  "_36116_",
  "_36117_",
  "_36118_",
  "_36119_",
  "_36120_",
  "_36121_",
  "_36122_",
  "_36123_",
  "_36124_",
  "_36125_",
  "_36126_",
  "_36127_",
  "_36128_",
  "_36129_",
  "_36130_",
  "_36131_",
  "_36132_",
  "_36133_",
  "_36134_",
  "_36135_",
  "_36136_",
  "_36137_",
  "_36142_",
  "_36144_",
  "_36146_",
  "_36147_",
  "_36148_",
  "_36149_",
  "_36150_",
  "_36151_",
  "_36152_",
  "_36153_",
  "_36154_",
  "_36155_",
  "_36156_",
  "_36157_",
  "_36158_",
  "_36159_",
  "_36160_",
  "_36161_",
  "_36162_",
  "_36163_",
  "_36164_",
  "_36165_",
  "_36166_",
  "_36167_",
  "_36168_",
  "_36169_",
  "_36174_",
  "_36176_",
  "_36178_",
  "_36179_",
  "_36180_",
  "_36181_",
  "_36182_",
  "_36183_",
  "_36184_",
  "_36185_",
  "_36186_",
  "_36187_",
  "_36188_",
  "_36189_",
  "_36190_",
  "_36191_",
  "_36192_",
  "_36193_",
  "_36194_",
  "_36195_",
  "_36196_",
  "_36197_",
  "_36198_",
  "_36199_",
  "_36200_",
  "_36201_",
  "_36206_",
  "_36208_",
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
  "_36238_",
  "_36240_",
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
  "_36270_",
  "_36272_",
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
  "_36302_",
  "_36304_",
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
  "_36334_",
  "_36336_",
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
  "_36366_",
  "_36368_",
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
  "_36398_",
  "_36400_",
  "_36402_",
  "_36403_",
  "_36404_",
  "_36405_",
  "_36406_",
  "_36407_",
  "_36408_",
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
  "_36430_",
  "_36432_",
  "_36434_",
  "_36435_",
  "_36436_",
  "_36437_",
  "_36438_",
  "_36439_",
  "_36440_",
  "_36441_",
  "_36442_",
  "_36443_",
  "_36444_",
  "_36445_",
  "_36446_",
  "_36447_",
  "_36448_",
  "_36449_",
  "_36450_",
  "_36451_",
  "_36452_",
  "_36453_",
  "_36454_",
  "_36455_",
  "_36456_",
  "_36457_",
  "_36462_",
  "_36464_",
  "_36466_",
  "_36467_",
  "_36468_",
  "_36469_",
  "_36470_",
  "_36471_",
  "_36472_",
  "_36473_",
  "_36474_",
  "_36475_",
  "_36476_",
  "_36477_",
  "_36478_",
  "_36479_",
  "_36480_",
  "_36481_",
  "_36482_",
  "_36483_",
  "_36484_",
  "_36485_",
  "_36486_",
  "_36487_",
  "_36488_",
  "_36489_",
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
  "_36507_",
  "_36508_",
  "_36509_",
  "_36510_",
  "_36511_",
  "_36512_",
  "_36513_",
  "_36514_",
  "_36515_",
  "_36516_",
  "_36517_",
  "_36518_",
  "_36519_",
  "_36520_",
  "_36521_",
  "_36526_",
  "_36528_",
  "_36530_",
  "_36531_",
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
  "_36543_",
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
  "_36558_",
  "_36560_",
  "_36562_",
  "_36563_",
  "_36564_",
  "_36565_",
  "_36566_",
  "_36567_",
  "_36568_",
  "_36569_",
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
  "_36590_",
  "_36592_",
  "_36594_",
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
  "_36606_",
  "_36607_",
  "_36608_",
  "_36609_",
  "_36610_",
  "_36611_",
  "_36612_",
  "_36613_",
  "_36614_",
  "_36615_",
  "_36616_",
  "_36617_",
  "_36622_",
  "_36624_",
  "_36626_",
  "_36627_",
  "_36628_",
  "_36629_",
  "_36630_",
  "_36631_",
  "_36632_",
  "_36633_",
  "_36634_",
  "_36635_",
  "_36636_",
  "_36637_",
  "_36638_",
  "_36639_",
  "_36640_",
  "_36641_",
  "_36642_",
  "_36643_",
  "_36644_",
  "_36645_",
  "_36646_",
  "_36647_",
  "_36648_",
  "_36649_",
  "_36654_",
  "_36656_",
  "_36658_",
  "_36659_",
  "_36660_",
  "_36661_",
  "_36662_",
  "_36663_",
  "_36664_",
  "_36665_",
  "_36666_",
  "_36667_",
  "_36668_",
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
  "_36686_",
  "_36688_",
  "_36690_",
  "_36691_",
  "_36692_",
  "_36693_",
  "_36694_",
  "_36695_",
  "_36696_",
  "_36697_",
  "_36698_",
  "_36699_",
  "_36700_",
  "_36701_",
  "_36702_",
  "_36703_",
  "_36704_",
  "_36705_",
  "_36706_",
  "_36707_",
  "_36708_",
  "_36709_",
  "_36710_",
  "_36711_",
  "_36712_",
  "_36713_",
  "_36758_",
  "_36762_",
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
  "_36776_",
  "_36777_",
  "_36778_",
  "_36779_",
  "_36780_",
  "_36781_",
  "_36782_",
  "_36783_",
  "_36784_",
  "_36785_",
  "_36786_",
  "_36787_",
  "_36788_",
  "_36789_",
  "_36790_",
  "_36791_",
  "_36792_",
  "_36793_",
  "_36794_",
  "_36795_",
  "_36796_",
  "_36797_",
  "_36798_",
  "_36799_",
  "_36800_",
  "_36801_",
  "_36802_",
  "_36803_",
  "_36804_",
  "_36805_",
  "_36806_",
  "_36807_",
  "_36808_",
  "_36809_",
  "_36810_",
  "_36811_",
  "_36812_",
  "_36813_",
  "_36814_",
  "_36815_",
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
  "_36832_",
  "_36833_",
  "_36834_",
  "_36835_",
  "_36836_",
  "_36837_",
  "_36838_",
  "_36839_",
  "_36840_",
  "_36841_",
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
  "_37320_",
  "_37321_",
  "_37323_",
  "_37324_",
  "_37325_",
  "_37326_",
  "_37328_",
  "_37329_",
  "_37330_",
  "_37331_",
  "_37332_",
  "_37334_",
  "_37335_",
  "_37337_",
  "_37338_",
  "_37340_",
  "_37341_",
  "_37343_",
  "_37344_",
  "_37345_",
  "_37346_",
  "_37347_",
  "_37348_",
  "_37350_",
  "_37351_",
  "_37353_",
  "_37354_",
  "_37355_",
  "_37356_",
  "_37357_",
  "_37358_",
  "_37360_",
  "_37361_",
  "_37362_",
  "_37363_",
  "_37364_",
  "_37365_",
  "_37366_",
  "_37367_",
  "_37368_",
  "_37369_",
  "_37370_",
  "_37371_",
  "_37372_",
  "_37373_",
  "_37374_",
  "_37375_",
  "_37376_",
  "_37377_",
  "_37378_",
  "_37379_",
  "_37380_",
  "_37381_",
  "_37382_",
  "_37383_",
  "_37384_",
  "_37385_",
  "_37386_",
  "_37387_",
  "_37388_",
  "_37389_",
  "_37390_",
  "_37391_",
  "_37398_",
  "_37399_",
  "_37400_",
  "_37402_",
  "_37403_",
  "_37404_",
  "_37408_",
  "_37478_",
  "_37479_",
  "hold6131",
  "hold6134",
  "hold6137",
  "hold6149",
  "hold6208",
  "hold6964",
  "hold7096",
  "hold7152",
  "hold7166",
  "hold7178",
  "hold7189",
  "hold7195",
  "hold7207",
  "hold7213",
  "hold7214",
  "hold7217",
  "hold7221",
  "hold7232",
  "hold7234",
  "hold7239",
  "hold7243",
  "hold7249",
  "hold7256",
  "hold7278",
  "hold7293",
  "hold7296",
  "hold7551",
  "hold7561",
  "hold7564",
  "hold7584",
  "hold7586",
  "hold7592",
  "hold7594",
  "hold7614",
  "hold7644",
  "hold7685",
  "hold7687",
  "hold7698",
  "hold7704",
  "hold7713",
  "hold7724",
  "hold7731",
  "hold7741",
  "hold7746",
  "hold7796",
  "hold7802",
  "hold7816",
  "hold7823",
  "hold8319",
  "hold8337",
  "hold8342",
  "hold8397",
  "hold8411",
  "hold8429",
  "rebuffer1112",
  "rebuffer1346",
  "rebuffer1361",
  "rebuffer1362",
  "rebuffer1364",
  "rebuffer1366",
  "rebuffer1367",
  "rebuffer1402",
  "rebuffer1922",
  "rebuffer1924",
  "rebuffer1925",
  "rebuffer1926",
  "rebuffer1927",
  "rebuffer1928",
  "rebuffer1929",
  "rebuffer1930",
  "rebuffer1931",
  "rebuffer1932",
  "rebuffer1933",
  "rebuffer1934",
  "rebuffer1935",
  "rebuffer1936",
  "rebuffer1937",
  "rebuffer1938",
  "rebuffer1939",
  "rebuffer1940",
  "rebuffer1941",
  "rebuffer1942",
  "rebuffer1943",
  "rebuffer1944",
  "rebuffer1945",
  "rebuffer1946",
  "rebuffer1947",
  "rebuffer1948",
  "rebuffer1949",
  "rebuffer1950",
  "rebuffer1951",
  "rebuffer1952",
  "rebuffer1953",
  "rebuffer1954",
  "rebuffer1955",
  "rebuffer1956",
  "rebuffer1957",
  "rebuffer1958",
  "rebuffer1959",
  "rebuffer1960",
  "rebuffer1961",
  "rebuffer1962",
  "rebuffer1963",
  "rebuffer1964",
  "rebuffer1965",
  "rebuffer1966",
  "rebuffer1967",
  "rebuffer1968",
  "rebuffer1969",
  "rebuffer1970",
  "rebuffer1971",
  "rebuffer1972",
  "rebuffer1973",
  "rebuffer1974",
  "rebuffer1975",
  "rebuffer1976",
  "rebuffer1977",
  "rebuffer1978",
  "rebuffer1979",
  "rebuffer1980",
  "rebuffer1981",
  "rebuffer1982",
  "rebuffer1983",
  "rebuffer1984",
  "rebuffer2115",
  "rebuffer2377",
  "rebuffer2578",
  "rebuffer2581",
  "rebuffer2582",
  "rebuffer2583",
  "rebuffer2607",
  "rebuffer2615",
  "rebuffer2623",
  "rebuffer2628",
  "rebuffer2629",
  "rebuffer2630",
  "rebuffer2641",
  "rebuffer2642",
  "rebuffer2643",
  "rebuffer2664",
  "rebuffer2667",
  "rebuffer2668",
  "rebuffer2674",
  "rebuffer2675",
  "rebuffer2677",
  "rebuffer2685",
  "rebuffer2702",
  "rebuffer2703",
  "rebuffer2743",
  "rebuffer2792",
  "rebuffer2793",
  "rebuffer3325",
  "rebuffer3335",
  "rebuffer3336",
  "rebuffer3349",
  "rebuffer3356",
  "rebuffer3358",
  "rebuffer3359",
  "rebuffer3378",
  "rebuffer3379",
  "rebuffer3382",
  "rebuffer3446",
  "rebuffer3498",
  "rebuffer3499",
  "rebuffer3500",
  "rebuffer3501",
  "rebuffer3503",
  "rebuffer3504",
  "rebuffer3505",
  "rebuffer3507",
  "rebuffer3508",
  "rebuffer3518",
  "rebuffer3536",
  "rebuffer3759",
  "rebuffer3823",
  "rebuffer5245",
  "rebuffer5246",
  "rebuffer5278",
  "rebuffer5283",
  "rebuffer5300",
  "rebuffer5387",
  "rebuffer5401",
  "rebuffer5413",
  "rebuffer5417",
  "rebuffer5418",
  "rebuffer5419",
  "rebuffer5764",
  "rebuffer5765",
  "rebuffer5766",
  "rebuffer5767",
  "rebuffer6892",
  "rebuffer6893",
  "rebuffer6894",
  "rebuffer6909",
  "rebuffer6910",
  "rebuffer6913",
  "rebuffer6917",
  "rebuffer6918",
  "rebuffer799",
  "rebuffer800",
  "rebuffer803",
  "rebuffer807",
  "rebuffer808",
  "rebuffer809",
  "rebuffer810",
  "remap5427",
  "remap5428",
  "remap5429",
  "remap5435",
  "remap5436",
  "remap5437",
  "remap5438",
  "remap5439",
  "remap5440",
  "remap5441",
  "remap5477",
  "remap5478",
  "remap5479",
  "remap5480",
  "remap5481",
  "remap5501",
  "remap5502",
  "remap5503",
  "remap5504",
  "remap5509",
  "remap5510",
  "remap5514",
  "remap5515",
  "remap5516",
  "remap5517",
  "remap5522",
  "remap5523",
  "remap5528",
  "remap5529",
  "remap5533",
  "remap5540",
  "remap5544",
  "remap5545",
  "remap5550",
  "remap5554",
  "remap5555",
  "remap5556",
  "remap5557",
  "remap5558",
  "remap5559",
  "remap5569",
  "remap5574",
  "remap5575",
  "remap5576",
  "remap5577",
  "remap5590",
  "remap5591",
  "remap5616",
  "remap5617",
  "remap5630",
  "remap5631",
  "remap5632",
  "remap5636",
  "remap5637",
  "remap5638",
  "remap5639",
  "remap5640",
  "remap5641",
  "remap5642",
  "remap5643",
  "remap5644",
  "remap5645",
  "remap5667",
  "remap5669",
  "remap5674",
  "remap5675",
  "remap5676",
  "remap5677",
  "remap5678",
  "remap5679",
  "remap5680",
  "remap5681",
  "remap5682",
  "remap5687",
  "remap5688",
  "remap5689",
  "remap5690",
  "remap5691",
  "remap5692",
  "remap5693",
  "remap5694",
  "remap5709",
  "remap5710",
  "remap5711",
  "remap5712",
  "remap5713",
  "remap5715",
  "remap5716",
  "remap5718",
  "remap5719",
  "remap5720",
  "remap5721",
  "remap5732",
  "remap5733",
  "remap5734",
  "remap5735",
  "remap5738",
  "remap5739",
  "remap5745",
  "remap5746",
  "remap5747",
  "remap5748",
  "remap5749",
  "remap5750",
  "remap5751",
  "remap5752",
  "remap5820",
  "remap5821",
  "remap5822",
  "remap5825",
  "remap5826",
  "remap5827",
  "remap5828",
  "remap5829",
  "remap5830",
  "remap5831",
  "remap5832",
  "remap5833",
  "remap5838",
  "remap5839",
  "remap5840",
  "remap5841",
  "remap5853",
  "remap5854",
  "remap5860",
  "remap6929",
  "remap6930",
  "remap6931",
  "remap6932",
  "remap6933",
  "remap6934",
  "remap6935",
  "remap6937",
  "remap6940",
  "remap6941",
  "remap6942",
  "remap6949",
  "remap6950",
  "remap6951",
  "remap6953",
  "remap6954",
  "remap6955",
  "remap6956",
  "remap6957",
  "remap6958",
  "u_control.send_pointer[0]$_SDFFE_PP0P_",
  "u_control.send_pointer[1]$_SDFFE_PP0P_",
  "u_control.take_pointer[0]$_SDFFE_PP0P_",
  "u_control.take_pointer[1]$_SDFFE_PP0P_",
  "u_credit.open_slot_q[0]$_DFF_P_",
  "u_credit.open_slot_q[1]$_DFF_P_",
  "u_credit.open_slot_q[2]$_DFF_P_",
  "u_credit.open_slot_q[3]$_DFF_P_",
  "u_credit.open_slot_q[4]$_DFF_P_",
  "u_credit.open_slot_q[5]$_DFF_P_",
  "u_credit.ring_count_q[0]$_DFF_P_",
  "u_credit.ring_count_q[1]$_DFF_P_",
  "u_credit.ring_count_q[2]$_DFF_P_",
  "u_credit.ring_count_q[3]$_DFF_P_",
  "u_credit.ring_count_q[4]$_DFF_P_",
  "u_credit.ring_count_q[5]$_DFF_P_",
  "u_credit.ring_count_q[6]$_DFF_P_",
  "u_credit.ring_count_q[7]$_DFF_P_",
  "u_credit.ring_hit_q$_SDFF_PP0_",
  "u_credit.ring_select[0]$_SDFF_PP0_",
  "u_credit.ring_select[10]$_SDFF_PP0_",
  "u_credit.ring_select[11]$_SDFF_PP0_",
  "u_credit.ring_select[12]$_SDFF_PP0_",
  "u_credit.ring_select[13]$_SDFF_PP0_",
  "u_credit.ring_select[14]$_SDFF_PP0_",
  "u_credit.ring_select[15]$_SDFF_PP0_",
  "u_credit.ring_select[16]$_SDFF_PP0_",
  "u_credit.ring_select[17]$_SDFF_PP0_",
  "u_credit.ring_select[18]$_SDFF_PP0_",
  "u_credit.ring_select[19]$_SDFF_PP0_",
  "u_credit.ring_select[1]$_SDFF_PP0_",
  "u_credit.ring_select[20]$_SDFF_PP0_",
  "u_credit.ring_select[21]$_SDFF_PP0_",
  "u_credit.ring_select[22]$_SDFF_PP0_",
  "u_credit.ring_select[23]$_SDFF_PP0_",
  "u_credit.ring_select[24]$_SDFF_PP0_",
  "u_credit.ring_select[25]$_SDFF_PP0_",
  "u_credit.ring_select[26]$_SDFF_PP0_",
  "u_credit.ring_select[27]$_SDFF_PP0_",
  "u_credit.ring_select[28]$_SDFF_PP0_",
  "u_credit.ring_select[29]$_SDFF_PP0_",
  "u_credit.ring_select[2]$_SDFF_PP0_",
  "u_credit.ring_select[30]$_SDFF_PP0_",
  "u_credit.ring_select[31]$_SDFF_PP0_",
  "u_credit.ring_select[3]$_SDFF_PP0_",
  "u_credit.ring_select[4]$_SDFF_PP0_",
  "u_credit.ring_select[5]$_SDFF_PP0_",
  "u_credit.ring_select[6]$_SDFF_PP0_",
  "u_credit.ring_select[7]$_SDFF_PP0_",
  "u_credit.ring_select[8]$_SDFF_PP0_",
  "u_credit.ring_select[9]$_SDFF_PP0_",
  "u_credit.ring_slot_q[0]$_DFF_P_",
  "u_credit.ring_slot_q[1]$_DFF_P_",
  "u_credit.ring_slot_q[2]$_DFF_P_",
  "u_credit.ring_slot_q[3]$_DFF_P_",
  "u_credit.ring_slot_q[4]$_DFF_P_",
  "u_credit.ring_slot_q[5]$_DFF_P_",
  "u_control.g_order[0].g_pair[1].older$_DFFE_PP_",
  "u_control.g_order[0].g_pair[2].older$_DFFE_PP_",
  "u_control.g_order[0].g_pair[3].older$_DFFE_PP_",
  "u_control.g_order[1].g_pair[2].older$_DFFE_PP_",
  "u_control.g_order[1].g_pair[3].older$_DFFE_PP_",
  "u_control.g_order[2].g_pair[3].older$_DFFE_PP_",
  "u_credit.first_count_q[0]$_DFF_P_",
  "u_credit.first_count_q[1]$_DFF_P_",
  "u_credit.first_count_q[2]$_DFF_P_",
  "u_credit.first_count_q[3]$_DFF_P_",
  "u_credit.first_count_q[4]$_DFF_P_",
  "u_credit.first_select[0]$_SDFF_PP0_",
  "u_credit.first_select[10]$_SDFF_PP0_",
  "u_credit.first_select[11]$_SDFF_PP0_",
  "u_credit.first_select[12]$_SDFF_PP0_",
  "u_credit.first_select[13]$_SDFF_PP0_",
  "u_credit.first_select[14]$_SDFF_PP0_",
  "u_credit.first_select[15]$_SDFF_PP0_",
  "u_credit.first_select[16]$_SDFF_PP0_",
  "u_credit.first_select[17]$_SDFF_PP0_",
  "u_credit.first_select[18]$_SDFF_PP0_",
  "u_credit.first_select[19]$_SDFF_PP0_",
  "u_credit.first_select[1]$_SDFF_PP0_",
  "u_credit.first_select[20]$_SDFF_PP0_",
  "u_credit.first_select[21]$_SDFF_PP0_",
  "u_credit.first_select[22]$_SDFF_PP0_",
  "u_credit.first_select[23]$_SDFF_PP0_",
  "u_credit.first_select[24]$_SDFF_PP0_",
  "u_credit.first_select[25]$_SDFF_PP0_",
  "u_credit.first_select[26]$_SDFF_PP0_",
  "u_credit.first_select[27]$_SDFF_PP0_",
  "u_credit.first_select[28]$_SDFF_PP0_",
  "u_credit.first_select[29]$_SDFF_PP0_",
  "u_credit.first_select[2]$_SDFF_PP0_",
  "u_credit.first_select[30]$_SDFF_PP0_",
  "u_credit.first_select[31]$_SDFF_PP0_",
  "u_credit.first_select[3]$_SDFF_PP0_",
  "u_credit.first_select[4]$_SDFF_PP0_",
  "u_credit.first_select[5]$_SDFF_PP0_",
  "u_credit.first_select[6]$_SDFF_PP0_",
  "u_credit.first_select[7]$_SDFF_PP0_",
  "u_credit.first_select[8]$_SDFF_PP0_",
  "u_credit.first_select[9]$_SDFF_PP0_",
  "u_credit.open_first_q$_SDFF_PP0_",
  "u_credit.open_second_q$_SDFF_PP0_",
  "u_credit.own_first_q$_SDFF_PP0_",
  "u_credit.own_second_q$_SDFF_PP0_",
  "u_credit.second_count_q[0]$_DFF_P_",
  "u_credit.second_count_q[1]$_DFF_P_",
  "u_credit.second_count_q[2]$_DFF_P_",
  "u_credit.second_count_q[3]$_DFF_P_",
  "u_credit.second_count_q[4]$_DFF_P_",
  "u_credit.second_select[0]$_SDFF_PP0_",
  "u_credit.second_select[10]$_SDFF_PP0_",
  "u_credit.second_select[11]$_SDFF_PP0_",
  "u_credit.second_select[12]$_SDFF_PP0_",
  "u_credit.second_select[13]$_SDFF_PP0_",
  "u_credit.second_select[14]$_SDFF_PP0_",
  "u_credit.second_select[15]$_SDFF_PP0_",
  "u_credit.second_select[16]$_SDFF_PP0_",
  "u_credit.second_select[17]$_SDFF_PP0_",
  "u_credit.second_select[18]$_SDFF_PP0_",
  "u_credit.second_select[19]$_SDFF_PP0_",
  "u_credit.second_select[1]$_SDFF_PP0_",
  "u_credit.second_select[20]$_SDFF_PP0_",
  "u_credit.second_select[21]$_SDFF_PP0_",
  "u_credit.second_select[22]$_SDFF_PP0_",
  "u_credit.second_select[23]$_SDFF_PP0_",
  "u_credit.second_select[24]$_SDFF_PP0_",
  "u_credit.second_select[25]$_SDFF_PP0_",
  "u_credit.second_select[26]$_SDFF_PP0_",
  "u_credit.second_select[27]$_SDFF_PP0_",
  "u_credit.second_select[28]$_SDFF_PP0_",
  "u_credit.second_select[29]$_SDFF_PP0_",
  "u_credit.second_select[2]$_SDFF_PP0_",
  "u_credit.second_select[30]$_SDFF_PP0_",
  "u_credit.second_select[31]$_SDFF_PP0_",
  "u_credit.second_select[3]$_SDFF_PP0_",
  "u_credit.second_select[4]$_SDFF_PP0_",
  "u_credit.second_select[5]$_SDFF_PP0_",
  "u_credit.second_select[6]$_SDFF_PP0_",
  "u_credit.second_select[7]$_SDFF_PP0_",
  "u_credit.second_select[8]$_SDFF_PP0_",
  "u_credit.second_select[9]$_SDFF_PP0_",
  "u_credit.take_first_q$_SDFF_PP0_",
  "u_credit.take_second_q$_SDFF_PP0_",
  "u_sideband.take_token[12]$_DFF_P_",
  "u_sideband.take_token[13]$_DFF_P_",
  "u_sideband.take_token[14]$_DFF_P_",
  "u_sideband.take_token[15]$_DFF_P_",
  "u_sideband.take_token[22]$_DFF_P_",
  "u_sideband.take_token[23]$_DFF_P_",
  "u_sideband.take_token[24]$_DFF_P_",
  "u_sideband.take_token[25]$_DFF_P_",
  "u_sideband.take_token[26]$_DFF_P_",
  "u_sideband.take_token[27]$_DFF_P_",
  "u_sideband.take_token[28]$_DFF_P_",
  "u_sideband.take_token[29]$_DFF_P_",
  "u_sideband.take_token[30]$_DFF_P_",
]
