# Written by flow/sendai_mob_eco1/frozen_except.py from the ECO's records
# (make eco1); the committed copy must equal the built one.
[frozen]
reason = "functional ECO 1 (doc/plan.rst, Functional ECO 1): the released cones' cells that nothing reads after the patch are removed, the new flops are new clock sinks, and the repair round changes the clock cells and moves the cells listed with their reasons"
except = [
  # cells of the released cones that nothing reads after the patch (690)
  "_14484_",
  "_14487_",
  "_14491_",
  "_14492_",
  "_14493_",
  "_14496_",
  "_14499_",
  "_14500_",
  "_14502_",
  "_14503_",
  "_14504_",
  "_14507_",
  "_14508_",
  "_14509_",
  "_14510_",
  "_14513_",
  "_14514_",
  "_14516_",
  "_14517_",
  "_14518_",
  "_14519_",
  "_14520_",
  "_14521_",
  "_14522_",
  "_14526_",
  "_14527_",
  "_14528_",
  "_14531_",
  "_14533_",
  "_14534_",
  "_14535_",
  "_14536_",
  "_14537_",
  "_14538_",
  "_14539_",
  "_14540_",
  "_14541_",
  "_14542_",
  "_14543_",
  "_14544_",
  "_14545_",
  "_14546_",
  "_14547_",
  "_14548_",
  "_14549_",
  "_14550_",
  "_14551_",
  "_14552_",
  "_14553_",
  "_14554_",
  "_14555_",
  "_14557_",
  "_14558_",
  "_14559_",
  "_14560_",
  "_14561_",
  "_14562_",
  "_14563_",
  "_14565_",
  "_14566_",
  "_14567_",
  "_14568_",
  "_14569_",
  "_14570_",
  "_14571_",
  "_14572_",
  "_14573_",
  "_14574_",
  "_14575_",
  "_14576_",
  "_14577_",
  "_14578_",
  "_14579_",
  "_14580_",
  "_14581_",
  "_14582_",
  "_14583_",
  "_14584_",
  "_14585_",
  "_14586_",
  "_14587_",
  "_14588_",
  "_14589_",
  "_14590_",
  "_14591_",
  "_14592_",
  "_14593_",
  "_14595_",
  "_14596_",
  "_14597_",
  "_14598_",
  "_14599_",
  "_14600_",
  "_14601_",
  "_14602_",
  "_14603_",
  "_14604_",
  "_14605_",
  "_14606_",
  "_14607_",
  "_14608_",
  "_14609_",
  "_14610_",
  "_14611_",
  "_14612_",
  "_14613_",
  "_14614_",
  "_14615_",
  "_14617_",
  "_14618_",
  "_14619_",
  "_14620_",
  "_14621_",
  "_14622_",
  "_14623_",
  "_14624_",
  "_14625_",
  "_14626_",
  "_14627_",
  "_14628_",
  "_14629_",
  "_14630_",
  "_14631_",
  "_14632_",
  "_14636_",
  "_14637_",
  "_14638_",
  "_14639_",
  "_14640_",
  "_14641_",
  "_14642_",
  "_14643_",
  "_14644_",
  "_14645_",
  "_14646_",
  "_14647_",
  "_14648_",
  "_14649_",
  "_14650_",
  "_14651_",
  "_14652_",
  "_14654_",
  "_14656_",
  "_14657_",
  "_14658_",
  "_14659_",
  "_14660_",
  "_14661_",
  "_14662_",
  "_14663_",
  "_14664_",
  "_14666_",
  "_14667_",
  "_14668_",
  "_14670_",
  "_14671_",
  "_14672_",
  "_14673_",
  "_14674_",
  "_14675_",
  "_14677_",
  "_14680_",
  "_14681_",
  "_14682_",
  "_14683_",
  "_14684_",
  "_14685_",
  "_14686_",
  "_14687_",
  "_14689_",
  "_14690_",
  "_14691_",
  "_14692_",
  "_14693_",
  "_14694_",
  "_14695_",
  "_14697_",
  "_14698_",
  "_14699_",
  "_14701_",
  "_14702_",
  "_14703_",
  "_14704_",
  "_14705_",
  "_14706_",
  "_14707_",
  "_14708_",
  "_14709_",
  "_14710_",
  "_14711_",
  "_14712_",
  "_14713_",
  "_14714_",
  "_14715_",
  "_14716_",
  "_14717_",
  "_14718_",
  "_14719_",
  "_14720_",
  "_14721_",
  "_14722_",
  "_14724_",
  "_14725_",
  "_14726_",
  "_14727_",
  "_14728_",
  "_14729_",
  "_14730_",
  "_14732_",
  "_14733_",
  "_14734_",
  "_14735_",
  "_14736_",
  "_14737_",
  "_14738_",
  "_14739_",
  "_14740_",
  "_14741_",
  "_14742_",
  "_14743_",
  "_14744_",
  "_14745_",
  "_14746_",
  "_14747_",
  "_14748_",
  "_14749_",
  "_14750_",
  "_14751_",
  "_14752_",
  "_14753_",
  "_14754_",
  "_14755_",
  "_14756_",
  "_14757_",
  "_14758_",
  "_14759_",
  "_14760_",
  "_14761_",
  "_14762_",
  "_14763_",
  "_14765_",
  "_14766_",
  "_14767_",
  "_14768_",
  "_14769_",
  "_14770_",
  "_14771_",
  "_14772_",
  "_14773_",
  "_14774_",
  "_14775_",
  "_14776_",
  "_14777_",
  "_14778_",
  "_14779_",
  "_14780_",
  "_14781_",
  "_14782_",
  "_14783_",
  "_14784_",
  "_14785_",
  "_14786_",
  "_14788_",
  "_14789_",
  "_14790_",
  "_14791_",
  "_14792_",
  "_14793_",
  "_14794_",
  "_14795_",
  "_14796_",
  "_14797_",
  "_14798_",
  "_14799_",
  "_14800_",
  "_14801_",
  "_14802_",
  "_14806_",
  "_14807_",
  "_14808_",
  "_14809_",
  "_14810_",
  "_14811_",
  "_14812_",
  "_14813_",
  "_14814_",
  "_14815_",
  "_14816_",
  "_14817_",
  "_14818_",
  "_14819_",
  "_14820_",
  "_14821_",
  "_14822_",
  "_14823_",
  "_14824_",
  "_14826_",
  "_14828_",
  "_14829_",
  "_14830_",
  "_14831_",
  "_14832_",
  "_14833_",
  "_14834_",
  "_14835_",
  "_14836_",
  "_14838_",
  "_14839_",
  "_14840_",
  "_14841_",
  "_14842_",
  "_14843_",
  "_14844_",
  "_14845_",
  "_14846_",
  "_14848_",
  "_14851_",
  "_14852_",
  "_14853_",
  "_14854_",
  "_14855_",
  "_14856_",
  "_14857_",
  "_14858_",
  "_14859_",
  "_14860_",
  "_14861_",
  "_14862_",
  "_14863_",
  "_14864_",
  "_14865_",
  "_14866_",
  "_14867_",
  "_14868_",
  "_14869_",
  "_14870_",
  "_14871_",
  "_14872_",
  "_14873_",
  "_14874_",
  "_14875_",
  "_14876_",
  "_14877_",
  "_14878_",
  "_14879_",
  "_14880_",
  "_14881_",
  "_14882_",
  "_14883_",
  "_14884_",
  "_14885_",
  "_14886_",
  "_14887_",
  "_14888_",
  "_14889_",
  "_14890_",
  "_14891_",
  "_14892_",
  "_14893_",
  "_14894_",
  "_14895_",
  "_14896_",
  "_14897_",
  "_14898_",
  "_14899_",
  "_14900_",
  "_14901_",
  "_14902_",
  "_14903_",
  "_14904_",
  "_14905_",
  "_14906_",
  "_14907_",
  "_14908_",
  "_14909_",
  "_14910_",
  "_14911_",
  "_14912_",
  "_14913_",
  "_14914_",
  "_14915_",
  "_14916_",
  "_14917_",
  "_14918_",
  "_14919_",
  "_14920_",
  "_14921_",
  "_14922_",
  "_14923_",
  "_14924_",
  "_14925_",
  "_14926_",
  "_14927_",
  "_14928_",
  "_14929_",
  "_14930_",
  "_14931_",
  "_14932_",
  "_14933_",
  "_14934_",
  "_14935_",
  "_14936_",
  "_14937_",
  "_14938_",
  "_14939_",
  "_14940_",
  "_14941_",
  "_14942_",
  "_14943_",
  "_14944_",
  "_14945_",
  "_14946_",
  "_14947_",
  "_14948_",
  "_14949_",
  "_14950_",
  "_14951_",
  "_14952_",
  "_14953_",
  "_14954_",
  "_14955_",
  "_14956_",
  "_14957_",
  "_14958_",
  "_14959_",
  "_14960_",
  "_14961_",
  "_14962_",
  "_14963_",
  "_14964_",
  "_14965_",
  "_14966_",
  "_14967_",
  "_14968_",
  "_14970_",
  "_14971_",
  "_14972_",
  "_14974_",
  "_14975_",
  "_14976_",
  "_14977_",
  "_14978_",
  "_14979_",
  "_14980_",
  "_14981_",
  "_14982_",
  "_14983_",
  "_14984_",
  "_14985_",
  "_14986_",
  "_14987_",
  "_14988_",
  "_14989_",
  "_14990_",
  "_14991_",
  "_14992_",
  "_14993_",
  "_14994_",
  "_14995_",
  "_14996_",
  "_14997_",
  "_14998_",
  "_14999_",
  "_15000_",
  "_15001_",
  "_15002_",
  "_15003_",
  "_15004_",
  "_15406_",
  "_15407_",
  "_15409_",
  "_15410_",
  "_15411_",
  "_15412_",
  "_15413_",
  "_15414_",
  "_15415_",
  "_15416_",
  "_15417_",
  "_15418_",
  "_15419_",
  "_15420_",
  "_15421_",
  "_15469_",
  "_15470_",
  "_17176_",
  "_17177_",
  "_17178_",
  "_17179_",
  "_17180_",
  "_17183_",
  "_17184_",
  "_17185_",
  "_17186_",
  "_17187_",
  "_17188_",
  "_17206_",
  "_17217_",
  "_17218_",
  "_17219_",
  "_17228_",
  "_17229_",
  "_17230_",
  "_17231_",
  "_17232_",
  "_17233_",
  "_17234_",
  "_17235_",
  "_17236_",
  "_17237_",
  "_17238_",
  "_17239_",
  "_17240_",
  "_17241_",
  "_17242_",
  "_17243_",
  "_17244_",
  "_17349_",
  "_17350_",
  "_17352_",
  "_17353_",
  "_17354_",
  "_17855_",
  "_17856_",
  "_17857_",
  "_17858_",
  "_17859_",
  "_17860_",
  "_17861_",
  "_17862_",
  "_17863_",
  "_17864_",
  "_17865_",
  "_17866_",
  "_17868_",
  "_17869_",
  "_17870_",
  "_17871_",
  "_17872_",
  "_17873_",
  "_17874_",
  "_17875_",
  "_17876_",
  "_17878_",
  "_17879_",
  "_17880_",
  "_17883_",
  "_17884_",
  "_17888_",
  "_17889_",
  "_17944_",
  "_17945_",
  "_17946_",
  "_17947_",
  "_17948_",
  "_17949_",
  "_17952_",
  "_17954_",
  "_17956_",
  "_17957_",
  "_17959_",
  "_17962_",
  "_17963_",
  "_17964_",
  "_17965_",
  "_17966_",
  "_17967_",
  "_17968_",
  "_17969_",
  "_17970_",
  "_17971_",
  "_17972_",
  "_17973_",
  "_17974_",
  "_17975_",
  "_17976_",
  "_17977_",
  "_17978_",
  "_17979_",
  "_17980_",
  "_17981_",
  "_17983_",
  "_17984_",
  "_17985_",
  "_17986_",
  "_17987_",
  "_17988_",
  "_17989_",
  "_17990_",
  "_17992_",
  "_17994_",
  "_17996_",
  "_17997_",
  "_17998_",
  "_17999_",
  "_18000_",
  "_18001_",
  "_18002_",
  "_18003_",
  "_18004_",
  "_18005_",
  "_18006_",
  "_18007_",
  "_18008_",
  "_18009_",
  "_18010_",
  "_18011_",
  "_18012_",
  "_18013_",
  "_18014_",
  "_18015_",
  "_18017_",
  "_18018_",
  "_18019_",
  "_18020_",
  "_18021_",
  "_18022_",
  "_18023_",
  "_18024_",
  "_18026_",
  "_18028_",
  "_18030_",
  "_18031_",
  "_18032_",
  "_18033_",
  "_18034_",
  "_18035_",
  "_18036_",
  "_18037_",
  "_18038_",
  "_18039_",
  "_18040_",
  "_18041_",
  "_18042_",
  "_18043_",
  "_18044_",
  "_18045_",
  "_18046_",
  "_18047_",
  "_18048_",
  "_18049_",
  "_18050_",
  "_18051_",
  "_18052_",
  "_18053_",
  "_18054_",
  "_18055_",
  "_18056_",
  "_18057_",
  "_18058_",
  "_18059_",
  "_18060_",
  "hold5825",
  "hold5828",
  "hold5829",
  "hold5836",
  "hold5841",
  "hold5844",
  "hold5850",
  "hold5851",
  "hold5853",
  "hold5854",
  "hold5860",
  "hold5871",
  "hold5872",
  "hold5875",
  "hold5876",
  "hold5878",
  "hold5884",
  "hold5886",
  "hold5898",
  "hold5900",
  "hold5908",
  "hold5923",
  "hold5928",
  "hold5950",
  "hold6226",
  "place3576",
  "place3577",
  "place3582",
  "place3593",
  "place3735",
  "place3736",
  "place3844",
  "place3847",
  "place5045",
  "place5046",
  "place5048",
  "place5049",
  "place5050",
  # new flops on the counters' clock gate and the clk tree (40)
  "u_apb_regs.counter[256]_reg",
  "u_apb_regs.counter[257]_reg",
  "u_apb_regs.counter[258]_reg",
  "u_apb_regs.counter[259]_reg",
  "u_apb_regs.counter[260]_reg",
  "u_apb_regs.counter[261]_reg",
  "u_apb_regs.counter[262]_reg",
  "u_apb_regs.counter[263]_reg",
  "u_apb_regs.counter[264]_reg",
  "u_apb_regs.counter[265]_reg",
  "u_apb_regs.counter[266]_reg",
  "u_apb_regs.counter[267]_reg",
  "u_apb_regs.counter[268]_reg",
  "u_apb_regs.counter[269]_reg",
  "u_apb_regs.counter[270]_reg",
  "u_apb_regs.counter[271]_reg",
  "u_apb_regs.counter[272]_reg",
  "u_apb_regs.counter[273]_reg",
  "u_apb_regs.counter[274]_reg",
  "u_apb_regs.counter[275]_reg",
  "u_apb_regs.counter[276]_reg",
  "u_apb_regs.counter[277]_reg",
  "u_apb_regs.counter[278]_reg",
  "u_apb_regs.counter[279]_reg",
  "u_apb_regs.counter[280]_reg",
  "u_apb_regs.counter[281]_reg",
  "u_apb_regs.counter[282]_reg",
  "u_apb_regs.counter[283]_reg",
  "u_apb_regs.counter[284]_reg",
  "u_apb_regs.counter[285]_reg",
  "u_apb_regs.counter[286]_reg",
  "u_apb_regs.counter[287]_reg",
  "u_apb_regs.step_q[24]_reg",
  "u_apb_regs.step_q[25]_reg",
  "u_apb_regs.step_q[26]_reg",
  "u_intake.enabled_c2_reg",
  "u_intake.enabled_c3_reg",
  "u_intake.reply_full_q[0]_reg",
  "u_intake.reply_full_q[1]_reg",
  "u_intake.reply_full_q[2]_reg",
  # column buffer of the bank clock trunk resized by the repair round to bring the bank clock pins back within 7.1 ps (7.0 ps in the release build), after the patch route moved trunk wires (1)
  "clk_trunk_column_2",
]
