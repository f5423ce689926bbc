include = ["signoff/nowra_dss.limits.toml", "signoff/nowra_dss.common.toml"]

# The patched copy of the RTL, bench, model and cases, which make writes from eco/monitor_mask/.
design = "build/nowra_dss_eco1/design.json"

[vars]
layout = "build/nowra_dss_eco1"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# POWER
# The sign-off names each run after its plusargs, and every run of the ECO's bench also names the copy's cases.
[power]
workload = "test=workload,cases="

# FROZEN
[frozen]
start = "build/nowra_dss/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The except list is what the patch finder (scripts/eco_patch.py --frozen) writes: the released cells that drive
# nothing once the patch is in, then the cells that join the clock tree.
except = [
  "_39904_", "_39906_", "_39908_", "_40514_", "_41634_", "_41638_", "_41648_", "_41652_", "_41661_", "_41662_",
  "_41666_", "_41667_", "_41668_", "_41669_", "_41671_", "_41673_", "_41674_", "_41675_", "_41678_", "_41679_",
  "_41680_", "_41681_", "_41683_", "_41685_", "_41686_", "_41687_", "_41689_", "_41690_", "_41691_", "_41692_",
  "_41694_", "_41696_", "_41697_", "_41698_", "_41700_", "_41701_", "_41704_", "_41705_", "_41706_", "_41709_",
  "_41710_", "_41712_", "_41713_", "_41714_", "_41715_", "_41716_", "_41717_", "_41719_", "_41721_", "_41723_",
  "_41724_", "_41725_", "_41726_", "_41727_", "_41729_", "_41730_", "_41731_", "_41733_", "_41734_", "_41735_",
  "_41736_", "_41738_", "_41740_", "_41742_", "_41743_", "_41745_", "_41748_", "_41749_", "_41751_", "_41752_",
  "_41754_", "_41757_", "_41758_", "_41760_", "_41761_", "_41763_", "_41766_", "_41767_", "_41769_", "_41770_",
  "_41772_", "_41775_", "_41776_", "_41778_", "_41779_", "_41780_", "_41782_", "_41783_", "_41784_", "_41785_",
  "_41787_", "_41788_", "_41789_", "_41791_", "_41792_", "_41793_", "_41794_", "_41796_", "_41797_", "_41798_",
  "_41800_", "_41801_", "_41802_", "_41803_", "_41805_", "_41806_", "_41807_", "_41809_", "_41810_", "_41811_",
  "_41812_", "_41814_", "_41815_", "_42724_", "_42725_", "_42726_", "_42818_", "_42819_", "_42820_", "_42821_",
  "_42822_", "_42823_", "_42824_", "_42896_", "_42897_", "_42898_", "_42992_", "_42994_", "_42995_", "_42996_",
  "_46177_", "_46178_", "_46197_", "_46216_", "_46217_", "_46218_", "_46220_", "_46222_", "_46223_", "_46225_",
  "_46227_", "_46228_", "_46230_", "_46232_", "_46233_", "_46234_", "_46236_", "_46237_", "_46239_", "_46241_",
  "_46243_", "_46244_", "_46245_", "_46247_", "_46249_", "_46250_", "_46251_", "_46252_", "_46253_", "_46254_",
  "_46255_", "_46256_", "_46257_", "_46258_", "_46259_", "_46260_", "_46261_", "_46262_", "_46263_", "_46264_",
  "_46265_", "_46424_", "_46429_", "_46441_", "_56657_", "_56658_", "_56659_", "_56660_", "_56661_", "_56662_",
  "_56663_", "_56664_", "_56665_", "_56666_", "_56667_", "_56686_", "_56688_", "_56689_", "_56690_", "_56692_",
  "_56694_", "_56696_", "_56697_", "_56698_", "_56700_", "_56702_", "_56703_", "_56705_", "_56706_", "_56708_",
  "_56710_", "_56712_", "_56713_", "_56714_", "_56715_", "_56716_", "_56718_", "_56719_", "_56720_", "_56721_",
  "_56722_", "_56723_", "_56724_", "_56725_", "_56726_", "_56727_", "_56728_", "_56729_", "_56730_", "_56749_",
  "_56750_", "_56752_", "_56754_", "_56755_", "_56757_", "_56759_", "_56760_", "_56761_", "_56763_", "_56765_",
  "_56766_", "_56768_", "_56769_", "_56771_", "_56773_", "_56775_", "_56776_", "_56777_", "_56779_", "_56781_",
  "_56782_", "_56783_", "_56784_", "_56785_", "_56786_", "_56787_", "_56788_", "_56789_", "_56790_", "_56791_",
  "_56792_", "_56793_", "_56812_", "_56814_", "_56815_", "_56816_", "_56818_", "_56820_", "_56822_", "_56823_",
  "_56825_", "_56827_", "_56828_", "_56829_", "_56831_", "_56832_", "_56834_", "_56836_", "_56838_", "_56839_",
  "_56840_", "_56842_", "_56844_", "_56845_", "_56846_", "_56847_", "_56848_", "_56849_", "_56850_", "_56851_",
  "_56852_", "_56853_", "_56854_", "_56855_", "_56856_", "_56875_", "_56880_", "_56883_", "_56886_", "_56887_",
  "_56888_", "_56889_", "_56890_", "_56891_", "_56892_", "_56894_", "_56895_", "_56896_", "_56898_", "_56900_",
  "_56901_", "_56903_", "_56905_", "_56906_", "_56908_", "_56910_", "_56911_", "_56912_", "_56914_", "_56915_",
  "_56917_", "_56919_", "_56921_", "_56922_", "_56923_", "_56925_", "_56927_", "_56928_", "_56929_", "_56930_",
  "_56931_", "_56932_", "_56933_", "_56934_", "_56935_", "_56936_", "_56937_", "_59967_", "_59968_", "_59969_",
  "_59970_", "_59971_", "_59972_", "_59973_", "_59974_", "_59975_", "_59976_", "_59977_", "_59978_", "_59979_",
  "_59980_", "_59981_", "_59982_", "_59983_", "_59984_", "_59985_", "_59986_", "_59987_", "_59988_", "_59989_",
  "_59990_", "_59991_", "_59992_", "_59993_", "_59994_", "_59995_", "_59996_", "_59997_", "_59998_", "_59999_",
  "_60000_", "_60001_", "_60002_", "_65212_", "_65214_", "_65215_", "_65216_", "_65217_", "_65218_", "_65219_",
  "_65366_", "_65367_", "_65375_", "_65376_", "_65382_", "_65383_", "hold5451",
  "clkbuf_0_eco1__09748_", "u_ctl_core.u_mon_mask.q[0]$_SDFF_PP0_", "u_ctl_core.u_mon_mask.q[10]$_SDFF_PP0_",
  "u_ctl_core.u_mon_mask.q[11]$_SDFF_PP0_", "u_ctl_core.u_mon_mask.q[12]$_SDFF_PP0_",
  "u_ctl_core.u_mon_mask.q[13]$_SDFF_PP0_", "u_ctl_core.u_mon_mask.q[14]$_SDFF_PP0_",
  "u_ctl_core.u_mon_mask.q[15]$_SDFF_PP0_", "u_ctl_core.u_mon_mask.q[1]$_SDFF_PP0_",
  "u_ctl_core.u_mon_mask.q[2]$_SDFF_PP0_", "u_ctl_core.u_mon_mask.q[3]$_SDFF_PP0_",
  "u_ctl_core.u_mon_mask.q[4]$_SDFF_PP0_", "u_ctl_core.u_mon_mask.q[5]$_SDFF_PP0_",
  "u_ctl_core.u_mon_mask.q[6]$_SDFF_PP0_", "u_ctl_core.u_mon_mask.q[7]$_SDFF_PP0_",
  "u_ctl_core.u_mon_mask.q[8]$_SDFF_PP0_", "u_ctl_core.u_mon_mask.q[9]$_SDFF_PP0_",
  "u_ctl_core.u_mon_mask.u_gate.u_icg", "u_mfe.group_masked[0]$_DFF_P_", "u_mfe.group_masked[1]$_DFF_P_",
  "u_mfe.group_masked[2]$_DFF_P_", "u_mfe.group_masked[3]$_DFF_P_", "u_mfe.level_masked[0]$_DFF_P_",
  "u_mfe.level_masked[10]$_DFF_P_", "u_mfe.level_masked[11]$_DFF_P_", "u_mfe.level_masked[12]$_DFF_P_",
  "u_mfe.level_masked[13]$_DFF_P_", "u_mfe.level_masked[14]$_DFF_P_", "u_mfe.level_masked[15]$_DFF_P_",
  "u_mfe.level_masked[1]$_DFF_P_", "u_mfe.level_masked[2]$_DFF_P_", "u_mfe.level_masked[3]$_DFF_P_",
  "u_mfe.level_masked[4]$_DFF_P_", "u_mfe.level_masked[5]$_DFF_P_", "u_mfe.level_masked[6]$_DFF_P_",
  "u_mfe.level_masked[7]$_DFF_P_", "u_mfe.level_masked[8]$_DFF_P_", "u_mfe.level_masked[9]$_DFF_P_",
  "u_mfe.min_masked$_DFF_P_"
]
reason = "ECO 1 removes the released logic of the changed cones that drives nothing once the patch is in, and adds to the clk_core tree the mask register's clock gate, its branch buffer and 16 flops, and the 21 flops of the masked compare keys at edges 2 to 4"

# ECO GOALS
# Cells added and removed are bounded by the plan's estimate, written before the first ECO run, and no released
# cell may move.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 40

# The trial route of the ECO, whose frozen check counted 1,580 nets rerouted, sets this bound with a tenth
# to spare.
[[goal]]
figure = "nets_rerouted"
max = 1740
