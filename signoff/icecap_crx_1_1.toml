# Release 1.1: soft decisions negated, as a functional ECO on release 1.0's
# routed database
include = ["signoff/icecap_crx.limits.toml", "signoff/icecap_crx_common.toml"]
name = "icecap_crx-1.1"
design = "build/eco/src/design.json"

[vars]
flow_build = "build/flow"
eco_build = "build/eco"

[files]
synth = "$eco_build/1_synth.v"
odb = "$eco_build/final.odb"
gds = "$eco_build/final.gds"

[[fault]]
patch = "tests/faults/soft_sign_1_0.patch"
build = "make eco-rtl"
fails = "bench"

[frozen]
start = "$flow_build/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
reason = "release 1.1 changes only the derotator's soft-decision logic, patched into release 1.0's routed database; the cells under except are the decision registers' old fan-in cones, which the patch removes once the new cones drive the registers; a removed antenna diode is not counted by the check and is not listed"
# written by scripts/frozen_except.py from the patch record
except = [
  "_170663_",
  "_170665_",
  "_170667_",
  "_170669_",
  "_170675_",
  "_170683_",
  "_170685_",
  "_170686_",
  "_170689_",
  "_170692_",
  "_170693_",
  "_170695_",
  "_170697_",
  "_170699_",
  "_170704_",
  "_170706_",
  "_170708_",
  "_170710_",
  "_170714_",
  "_170720_",
  "_170722_",
  "_170723_",
  "_170725_",
  "_170726_",
  "_170734_",
  "_170737_",
  "_170739_",
  "_170742_",
  "_170745_",
  "_170749_",
  "_170754_",
  "_170755_",
  "_170757_",
  "_170760_",
  "_170761_",
  "_170763_",
  "_170765_",
  "_170767_",
  "_170774_",
  "_170776_",
  "_170778_",
  "_170780_",
  "_170782_",
  "_170784_",
  "_170786_",
  "_170788_",
  "_170789_",
  "_170791_",
  "_170795_",
  "_170797_",
  "_170799_",
  "_170801_",
  "_170809_",
  "_170818_",
  "_170820_",
  "_170822_",
  "_170824_",
  "_170827_",
  "_170830_",
  "_170832_",
  "_170834_",
  "_170836_",
  "_170846_",
  "_170848_",
  "_170851_",
  "_170853_",
  "_170858_",
  "_170859_",
  "_170861_",
  "_170865_",
  "_170869_",
  "_170870_",
  "_170872_",
  "_170875_",
  "_170883_",
  "_170885_",
  "_170887_",
  "_170889_",
  "_170896_",
  "_170898_",
  "_170905_",
  "_170908_",
  "_170910_",
  "_170912_",
  "_170914_",
  "_170916_",
  "_170918_",
  "_170920_",
  "_170922_",
  "_170924_",
  "_170925_",
  "_170927_",
  "_170929_",
  "_170931_",
  "_170933_",
  "_170935_",
  "_170936_",
  "_170938_",
  "_170940_",
  "_170942_",
  "_170944_",
  "_170946_",
  "_170950_",
  "_170952_",
  "_170956_",
  "_170958_",
  "_170959_",
  "_170961_",
  "_170963_",
  "_170966_",
  "_170968_",
  "_170970_",
  "_170974_",
  "_170976_",
  "_170977_",
  "_170980_",
  "_170983_",
  "_170984_",
  "_170986_",
  "_170988_",
  "_170990_",
  "_170992_",
  "_170993_",
  "_170995_",
  "_170997_",
  "_170999_",
  "_171002_",
  "_171004_",
  "_171006_",
  "_171009_",
  "_171011_",
  "_171013_",
  "_171014_",
  "_171016_",
  "_171018_",
  "_171020_",
  "_171023_",
  "_171025_",
  "_171027_",
  "_171029_",
  "_171031_",
  "_171033_",
  "_171034_",
  "_171036_",
  "_171038_",
  "_171040_",
  "_171042_",
  "_171044_",
  "_171045_",
  "_171047_",
  "_171049_",
  "_171051_",
  "_171053_",
  "_171055_",
  "_171057_",
  "_171060_",
  "_171061_",
  "_171063_",
  "_171065_",
  "_171067_",
  "_171073_",
  "_171075_",
  "_171077_",
  "_171079_",
  "_171081_",
  "_171083_",
  "_171085_",
  "_171087_",
  "_171089_",
  "_171091_",
  "_171093_",
  "_171099_",
  "_171101_",
  "_171103_",
  "_171105_",
  "_171106_",
  "_171108_",
  "_171110_",
  "_171112_",
  "_171114_",
  "_171115_",
  "_171117_",
  "_171118_",
  "_171120_",
  "_171122_",
  "_171124_",
  "_171126_",
  "_171128_",
  "_171130_",
  "_171132_",
  "_171134_",
  "_171893_",
  "_171895_",
  "_171899_",
  "_171904_",
  "_171907_",
  "_171909_",
  "_171910_",
  "_171912_",
  "_171914_",
  "_171917_",
  "_171919_",
  "_171921_",
  "_171923_",
  "_171925_",
  "_171929_",
  "_171931_",
  "_171932_",
  "_171934_",
  "_171936_",
  "_171939_",
  "_171941_",
  "_171943_",
  "_171944_",
  "_171946_",
  "_171948_",
  "_171950_",
  "_171952_",
  "_171954_",
  "_171955_",
  "_171956_",
  "_171958_",
  "_171960_",
  "_171963_",
  "_171965_",
  "_171967_",
  "_171969_",
  "_171970_",
  "_171972_",
  "_171974_",
  "_171975_",
  "_171977_",
  "_171978_",
  "_171980_",
  "_171984_",
  "_171985_",
  "_171987_",
  "_171989_",
  "_171991_",
  "_171995_",
  "_171997_",
  "_171999_",
  "_172001_",
  "_172002_",
  "_172004_",
  "_172006_",
  "_172009_",
  "_172010_",
  "_172012_",
  "_172014_",
  "_172016_",
  "_172020_",
  "_172023_",
  "_172025_",
  "_172028_",
  "_172029_",
  "_172031_",
  "_172033_",
  "_172035_",
  "_172037_",
  "_172039_",
  "_172043_",
  "_172045_",
  "_172047_",
  "_172049_",
  "_172051_",
  "_172053_",
  "_172055_",
  "_172057_",
  "_172059_",
  "_172061_",
  "_172063_",
  "_172065_",
  "_172067_",
  "_172069_",
  "_172071_",
  "_172072_",
  "_172074_",
  "_172076_",
  "_172079_",
  "_172081_",
  "_172083_",
  "_172084_",
  "_172086_",
  "_172088_",
  "_172090_",
  "_172092_",
  "_172848_",
  "_172852_",
  "_172854_",
  "_172859_",
  "_172861_",
  "_172862_",
  "_172864_",
  "_172866_",
  "_172868_",
  "_172873_",
  "_172875_",
  "_172877_",
  "_172881_",
  "_172883_",
  "_172884_",
  "_172886_",
  "_172887_",
  "_172889_",
  "_172891_",
  "_172893_",
  "_172896_",
  "_172899_",
  "_172901_",
  "_172903_",
  "_172905_",
  "_172906_",
  "_172908_",
  "_172910_",
  "_172912_",
  "_172913_",
  "_172915_",
  "_172917_",
  "_172919_",
  "_172921_",
  "_172923_",
  "_172925_",
  "_172926_",
  "_172928_",
  "_172930_",
  "_172936_",
  "_172938_",
  "_172940_",
  "_172944_",
  "_172946_",
  "_172948_",
  "_172950_",
  "_172952_",
  "_172954_",
  "_172957_",
  "_172959_",
  "_172961_",
  "_172963_",
  "_172964_",
  "_172966_",
  "_172967_",
  "_172969_",
  "_172971_",
  "_172972_",
  "_172973_",
  "_172975_",
  "_172978_",
  "_172980_",
  "_172982_",
  "_172988_",
  "_172989_",
  "_172991_",
  "_172993_",
  "_172995_",
  "_172997_",
  "_173001_",
  "_173002_",
  "_173004_",
  "_173006_",
  "_173008_",
  "_173010_",
  "_173012_",
  "_173014_",
  "_173016_",
  "_173018_",
  "_173019_",
  "_173021_",
  "_173022_",
  "_173024_",
  "_173026_",
  "_173028_",
  "_173029_",
  "_173030_",
  "_173032_",
  "_173034_",
  "_173036_",
  "_173038_",
  "_173784_",
  "_173786_",
  "_173787_",
  "_173789_",
  "_173793_",
  "_173795_",
  "_173797_",
  "_173798_",
  "_173800_",
  "_173802_",
  "_173806_",
  "_173808_",
  "_173814_",
  "_173817_",
  "_173818_",
  "_173820_",
  "_173826_",
  "_173828_",
  "_173829_",
  "_173831_",
  "_173833_",
  "_173835_",
  "_173837_",
  "_173839_",
  "_173841_",
  "_173843_",
  "_173848_",
  "_173850_",
  "_173852_",
  "_173854_",
  "_173856_",
  "_173858_",
  "_173863_",
  "_173865_",
  "_173867_",
  "_173868_",
  "_173869_",
  "_173871_",
  "_173873_",
  "_173875_",
  "_173877_",
  "_173881_",
  "_173886_",
  "_173887_",
  "_173889_",
  "_173893_",
  "_173895_",
  "_173897_",
  "_173898_",
  "_173900_",
  "_173902_",
  "_173904_",
  "_173905_",
  "_173907_",
  "_173909_",
  "_173913_",
  "_173915_",
  "_173917_",
  "_173918_",
  "_173920_",
  "_173922_",
  "_173924_",
  "_173926_",
  "_173928_",
  "_173930_",
  "_173932_",
  "_173934_",
  "_173937_",
  "_173939_",
  "_173941_",
  "_173943_",
  "_173945_",
  "_173946_",
  "_173948_",
  "_173950_",
  "_173952_",
  "_173954_",
  "_173956_",
  "_173959_",
  "_173961_",
  "_173963_",
  "_173965_",
  "_173967_",
  "_173968_",
  "_173970_",
  "_173971_",
  "_173973_",
  "_173975_",
  "_173977_",
  "_173978_",
  "_173980_",
  "_173982_",
  "_173984_",
  "_174729_",
  "_174731_",
  "_174734_",
  "_174737_",
  "_174738_",
  "_174740_",
  "_174742_",
  "_174744_",
  "_174747_",
  "_174750_",
  "_174752_",
  "_174753_",
  "_174755_",
  "_174757_",
  "_174759_",
  "_174761_",
  "_174762_",
  "_174764_",
  "_174767_",
  "_174768_",
  "_174770_",
  "_174772_",
  "_174775_",
  "_174777_",
  "_174779_",
  "_174780_",
  "_174782_",
  "_174785_",
  "_174787_",
  "_174789_",
  "_174792_",
  "_174794_",
  "_174796_",
  "_174797_",
  "_174799_",
  "_174800_",
  "_174802_",
  "_174803_",
  "_174805_",
  "_174806_",
  "_174808_",
  "_174809_",
  "_174812_",
  "_174813_",
  "_174815_",
  "_174817_",
  "_174819_",
  "_174821_",
  "_174822_",
  "_174824_",
  "_174826_",
  "_174827_",
  "_174828_",
  "_174830_",
  "_174832_",
  "_174834_",
  "_174836_",
  "_174838_",
  "_174839_",
  "_174840_",
  "_174842_",
  "_174844_",
  "_174846_",
  "_174848_",
  "_174849_",
  "_174851_",
  "_174853_",
  "_174855_",
  "_174857_",
  "_174858_",
  "_174860_",
  "_174862_",
  "_174864_",
  "_174866_",
  "_174868_",
  "_174870_",
  "_174872_",
  "_174874_",
  "_174875_",
  "_174877_",
  "_174879_",
  "_174881_",
  "_174883_",
  "_174885_",
  "_174887_",
  "_174889_",
  "_174891_",
  "_174893_",
  "_174895_",
  "_175641_",
  "_175646_",
  "_175648_",
  "_175650_",
  "_175653_",
  "_175656_",
  "_175657_",
  "_175659_",
  "_175661_",
  "_175663_",
  "_175664_",
  "_175666_",
  "_175667_",
  "_175669_",
  "_175673_",
  "_175675_",
  "_175677_",
  "_175679_",
  "_175682_",
  "_175683_",
  "_175685_",
  "_175687_",
  "_175689_",
  "_175691_",
  "_175693_",
  "_175694_",
  "_175696_",
  "_175698_",
  "_175700_",
  "_175702_",
  "_175704_",
  "_175705_",
  "_175707_",
  "_175708_",
  "_175710_",
  "_175711_",
  "_175713_",
  "_175715_",
  "_175717_",
  "_175720_",
  "_175722_",
  "_175724_",
  "_175726_",
  "_175728_",
  "_175730_",
  "_175734_",
  "_175736_",
  "_175738_",
  "_175740_",
  "_175742_",
  "_175745_",
  "_175747_",
  "_175748_",
  "_175749_",
  "_175751_",
  "_175753_",
  "_175755_",
  "_175757_",
  "_175758_",
  "_175760_",
  "_175762_",
  "_175764_",
  "_175766_",
  "_175768_",
  "_175770_",
  "_175772_",
  "_175774_",
  "_175776_",
  "_175778_",
  "_175779_",
  "_175781_",
  "_175783_",
  "_175785_",
  "_175786_",
  "_175787_",
  "_175789_",
  "_175791_",
  "_175793_",
  "_175796_",
  "_175798_",
  "_175800_",
  "_175801_",
  "_175803_",
  "_175804_",
  "_175806_",
  "_175808_",
  "_175809_",
  "_175811_",
  "_175813_",
  "_175815_",
  "_176547_",
  "_176552_",
  "_176554_",
  "_176556_",
  "_176560_",
  "_176562_",
  "_176564_",
  "_176566_",
  "_176567_",
  "_176569_",
  "_176571_",
  "_176575_",
  "_176576_",
  "_176578_",
  "_176580_",
  "_176581_",
  "_176583_",
  "_176584_",
  "_176586_",
  "_176588_",
  "_176590_",
  "_176592_",
  "_176594_",
  "_176596_",
  "_176598_",
  "_176600_",
  "_176601_",
  "_176603_",
  "_176605_",
  "_176607_",
  "_176609_",
  "_176611_",
  "_176613_",
  "_176614_",
  "_176616_",
  "_176618_",
  "_176621_",
  "_176623_",
  "_176625_",
  "_176627_",
  "_176630_",
  "_176633_",
  "_176634_",
  "_176636_",
  "_176638_",
  "_176639_",
  "_176641_",
  "_176642_",
  "_176644_",
  "_176646_",
  "_176648_",
  "_176649_",
  "_176651_",
  "_176653_",
  "_176655_",
  "_176657_",
  "_176658_",
  "_176659_",
  "_176661_",
  "_176663_",
  "_176665_",
  "_176666_",
  "_176668_",
  "_176670_",
  "_176672_",
  "_176674_",
  "_176676_",
  "_176677_",
  "_176679_",
  "_176681_",
  "_176683_",
  "_176685_",
  "_176687_",
  "_176689_",
  "_176691_",
  "_176693_",
  "_176695_",
  "_176697_",
  "_176698_",
  "_176699_",
  "_176701_",
  "_176703_",
  "_176704_",
  "_176705_",
  "_176707_",
  "_176709_",
  "_176711_",
  "place18800",
  "place18801",
  "place18868",
  "place18869",
  "place18870",
  "place18871",
  "place19030",
  "place19031",
  "place19962",
  "place19963",
  "place20160",
  "place20161",
  "place20162",
  "place20163",
  "place20164",
  "place20165",
  "place20166",
  "place20167",
  "place20168",
  "place20169",
  "place20170",
  "place20171",
  "place20172",
  "place20173",
  "place20174",
  "place20402",
  "place20403",
  "place20404",
  "place20405",
  "place20406",
  "place20407",
  "place20408",
  "place20409",
  "place20410",
  "place20411",
  "place20412",
  "place20413",
  "place20414",
  "place20415",
  "place20416",
  "place20417",
  "place20418",
  "place20419",
  "place20812",
  "place20813",
  "place20814",
  "place20815",
  "place20816",
  "place20817",
  "place20818",
  "place20819",
  "place20820",
  "place20821",
  "place20822",
  "place22047",
  "place22048",
  "place22049",
  "place22050",
  "place22051",
  "place22052",
  "place22053",
  "place23695",
  "place23696",
  "place23697",
  "place23698",
  "place23699",
  "place23700",
  "place23701",
  "place23702",
  "place23703",
  "place23704"
]
