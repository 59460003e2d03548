# ==============================================================================
# batting_epm_power.toml   Sign-off configuration, release 1.3 top
# ==============================================================================

include = ["signoff/batting_epm.limits.toml", "signoff/batting_epm_bumps.toml"]
design  = "build/batting_epm_eco/src/design.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The design file, RTL, bench and model are the frozen ones with the patches
# of eco/ applied (make eco-sources). The netlist is proved against the
# patched RTL's synthesis.
[vars]
layout = "build/batting_epm_power"

[files]
synth = "build/batting_epm_eco/1_synth.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/batting_epm.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/batting_epm_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "lane*_scan_in*", "lane*_scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# Release 1.3's lane, its views written one corner a session, and its own run
[[macro]]
name   = "epm_lane"
lef    = "build/epm_lane_power/epm_lane.lef"
gds    = "build/epm_lane_power/final.gds"
lib    = { slow = "build/epm_lane_power/epm_lane_ss.lib", fast = "build/epm_lane_power/epm_lane_ff.lib", typical = "build/epm_lane_power/epm_lane_tt.lib" }
report = "build/signoff/epm_lane_power/report.json"

# ------------------------------------------------------------------------------
# Scan ports, functional mode
# ------------------------------------------------------------------------------

# Scan ports are constrained in the functional mode too, where only their
# capture paths are live.

[[timing.port]]
name     = ["lane*_scan_in*"]
modes    = ["func"]
input_ns = [0.250, 0.450]

[[timing.port]]
name      = ["lane*_scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name     = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]"]
modes    = ["func"]
input_ns = [0.020, 0.400]

[[timing.port]]
name      = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name     = ["scan_in[6]", "scan_in[7]"]
modes    = ["func"]
input_ns = [0.020, 4.0]

[[timing.port]]
name      = ["scan_out[6]", "scan_out[7]"]
modes     = ["func"]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Ports, shift mode
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["lane*_data*", "lane*_scan_in*", "snapshot", "ring_in_data*", "ring_in_frame", "scan_in*", "scan_en"]
modes    = ["shift"]
input_ns = [1.0, 4.0]

[[timing.port]]
name      = ["lane*_scan_out*", "alarm", "ring_out_data*", "ring_out_frame", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Every crossing of the top lies in ring_bridge, between the ring clock and
# the core clock. The lanes' own crossings are judged at their level.

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_toggle", "u_bridge.answer_toggle", "u_bridge.push_toggle", "u_bridge.push_ack"]
reason = "request, answer and push toggles of the register access handshake, each into its own sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.u_flush.a_request", "u_bridge.u_flush.a_acknowledge", "u_bridge.u_flush.b_request", "u_bridge.u_flush.b_acknowledge"]
reason = "four-phase flush handshake of the bridge, one sync_2ff for each level"

[[crossing]]
scheme = "other"
from   = ["lane*_rst_n", "core_rst_n"]
to     = ["u_lane*.lane_rst_n", "u_lane*.core_rst_n"]
reason = "reset pins of the lanes, released through the reset_sync of each domain inside the lane, where the lane's own run judges them"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "reset pins, asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.request_word", "u_bridge.index", "u_bridge.lane", "u_bridge.operation",
          "u_bridge.request_wdata", "u_bridge.push_target", "u_bridge.push_set"]
reason = "request and push data are held on the ring side and taken on the core side after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.result_data", "u_bridge.result_abort"]
reason = "results are held on the core side and taken on the ring side after the synchronized answer toggle"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The recovery starts from release 1.2's routed top. Start cells are only
# resized in place or removed, and its timing round adds hold buffers; no
# start cell moves.
[frozen]
start  = "build/batting_epm_eco/final.odb"
keep   = ["ports", "logic", "pins", "pin_order", "outline", "placement"]
# Generated by eco/power_except.py from batting_epm_power/9_power_changes.txt:
# the start cells that the recovery removed.
except = [
    "clkload0",
    "clkload1",
    "clkload10",
    "clkload100",
    "clkload101",
    "clkload102",
    "clkload103",
    "clkload104",
    "clkload105",
    "clkload106",
    "clkload107",
    "clkload108",
    "clkload109",
    "clkload11",
    "clkload110",
    "clkload111",
    "clkload112",
    "clkload113",
    "clkload114",
    "clkload115",
    "clkload116",
    "clkload117",
    "clkload118",
    "clkload119",
    "clkload12",
    "clkload120",
    "clkload121",
    "clkload122",
    "clkload123",
    "clkload124",
    "clkload125",
    "clkload126",
    "clkload127",
    "clkload128",
    "clkload129",
    "clkload13",
    "clkload130",
    "clkload131",
    "clkload132",
    "clkload133",
    "clkload134",
    "clkload135",
    "clkload136",
    "clkload137",
    "clkload138",
    "clkload139",
    "clkload14",
    "clkload140",
    "clkload141",
    "clkload142",
    "clkload143",
    "clkload144",
    "clkload145",
    "clkload146",
    "clkload147",
    "clkload148",
    "clkload149",
    "clkload15",
    "clkload150",
    "clkload151",
    "clkload152",
    "clkload153",
    "clkload154",
    "clkload16",
    "clkload17",
    "clkload18",
    "clkload19",
    "clkload2",
    "clkload20",
    "clkload21",
    "clkload22",
    "clkload23",
    "clkload24",
    "clkload25",
    "clkload26",
    "clkload27",
    "clkload28",
    "clkload29",
    "clkload3",
    "clkload30",
    "clkload31",
    "clkload32",
    "clkload33",
    "clkload34",
    "clkload35",
    "clkload36",
    "clkload37",
    "clkload38",
    "clkload39",
    "clkload4",
    "clkload40",
    "clkload41",
    "clkload42",
    "clkload43",
    "clkload44",
    "clkload45",
    "clkload46",
    "clkload47",
    "clkload48",
    "clkload49",
    "clkload5",
    "clkload50",
    "clkload51",
    "clkload52",
    "clkload53",
    "clkload54",
    "clkload55",
    "clkload56",
    "clkload57",
    "clkload58",
    "clkload59",
    "clkload6",
    "clkload60",
    "clkload61",
    "clkload62",
    "clkload63",
    "clkload64",
    "clkload65",
    "clkload66",
    "clkload67",
    "clkload68",
    "clkload69",
    "clkload7",
    "clkload70",
    "clkload71",
    "clkload72",
    "clkload73",
    "clkload74",
    "clkload75",
    "clkload76",
    "clkload77",
    "clkload78",
    "clkload79",
    "clkload8",
    "clkload80",
    "clkload81",
    "clkload82",
    "clkload83",
    "clkload84",
    "clkload85",
    "clkload86",
    "clkload87",
    "clkload88",
    "clkload89",
    "clkload9",
    "clkload90",
    "clkload91",
    "clkload92",
    "clkload93",
    "clkload94",
    "clkload95",
    "clkload96",
    "clkload97",
    "clkload98",
    "clkload99",
    "hold3434",
    "hold3435",
    "hold3436",
    "hold3437",
    "hold3438",
    "hold3440",
    "hold3441",
    "hold3442",
    "hold3443",
    "hold3445",
    "hold3446",
    "hold3447",
    "hold3448",
    "hold3449",
    "hold3450",
    "hold3451",
    "hold3452",
    "hold3453",
    "hold3454",
    "hold3455",
    "hold3456",
    "hold3457",
    "hold3458",
    "hold3459",
    "hold3461",
    "hold3462",
    "hold3463",
    "hold3465",
    "hold3466",
    "hold3467",
    "hold3468",
    "hold3469",
    "hold3471",
    "hold3472",
    "hold3473",
    "hold3475",
    "hold3476",
    "hold3477",
    "hold3478",
    "hold3479",
    "hold3480",
    "hold3481",
    "hold3482",
    "hold3483",
    "hold3484",
    "hold3485",
    "hold3486",
    "hold3487",
    "hold3489",
    "hold3490",
    "hold3492",
    "hold3493",
    "hold3494",
    "hold3496",
    "hold3497",
    "hold3498",
    "hold3499",
    "hold3500",
    "hold3502",
    "hold3504",
    "hold3505",
    "hold3506",
    "hold3508",
    "hold3509",
    "hold3510",
    "hold3511",
    "hold3512",
    "hold3513",
    "hold3514",
    "hold3515",
    "hold3516",
    "hold3517",
    "hold3518",
    "hold3519",
    "hold3520",
    "hold3521",
    "hold3522",
    "hold3523",
    "hold3524",
    "hold3525",
    "hold3526",
    "hold3527",
    "hold3528",
    "hold3529",
    "hold3530",
    "hold3531",
    "hold3532",
    "hold3534",
    "hold3535",
    "hold3536",
    "hold3538",
    "hold3539",
    "hold3540",
    "hold3541",
    "hold3542",
    "hold3544",
    "hold3546",
    "hold3547",
    "hold3548",
    "hold3549",
    "hold3550",
    "hold3552",
    "hold3554",
    "hold3556",
    "hold3557",
    "hold3559",
    "hold3561",
    "hold3562",
    "hold3563",
    "hold3565",
    "hold3566",
    "hold3567",
    "hold3568",
    "hold3569",
    "hold3571",
    "hold3572",
    "hold3573",
    "hold3574",
    "hold3575",
    "hold3576",
    "hold3577",
    "hold3578",
    "hold3579",
    "hold3580",
    "hold3582",
    "hold3585",
    "hold3586",
    "hold3588",
    "hold3590",
    "hold3592",
    "hold3594",
    "hold3596",
    "hold3597",
    "hold3598",
    "hold3599",
    "hold3601",
    "hold3602",
    "hold3603",
    "hold3606",
    "hold3607",
    "hold3609",
    "hold3610",
    "hold3612",
    "hold3613",
    "hold3614",
    "hold3615",
    "hold3618",
    "hold3619",
    "hold3621",
    "hold3624",
    "hold3625",
    "hold3626",
    "hold3628",
    "hold3629",
    "hold3630",
    "hold3633",
    "hold3634",
    "hold3636",
    "hold3637",
    "hold3639",
    "hold3641",
    "hold3644",
    "hold3645",
    "hold3646",
    "hold3648",
    "hold3651",
    "hold3652",
    "hold3654",
    "hold3656",
    "hold3659",
    "hold3660",
    "hold3662",
    "hold3663",
    "hold3665",
    "hold3666",
    "hold3667",
    "hold3670",
    "hold3673",
    "hold3674",
    "hold3676",
    "hold3679",
    "hold3681",
    "hold3683",
    "hold3688",
    "hold3689",
    "hold3694",
    "hold3696",
    "hold3697",
    "hold3699",
    "hold3701",
    "hold3703",
    "hold3704",
    "hold3705",
    "hold3706",
    "hold3710",
    "hold3711",
    "hold3713",
    "hold3718",
    "hold3720",
    "hold3723",
    "hold3725",
    "hold3727",
    "hold3728",
    "hold3729",
    "hold3731",
    "hold3732",
    "hold3736",
    "hold3739",
    "hold3743",
    "hold3745",
    "hold3746",
    "hold3751",
    "hold3752",
    "hold3754",
    "hold3756",
    "hold3757",
    "hold3759",
    "hold3760",
    "hold3762",
    "hold3763",
    "hold3765",
    "hold3769",
    "hold3772",
    "hold3774",
    "hold3776",
    "hold3778",
    "hold3782",
    "hold3786",
    "hold3787",
    "hold3789",
    "hold3791",
    "hold3793",
    "hold3795",
    "hold3804",
    "hold3807",
    "hold3809",
    "hold3811",
    "hold3813",
    "hold3817",
    "hold3819",
    "hold3820",
    "hold3821",
    "hold3823",
    "hold3828",
    "hold3832",
    "hold3834",
    "hold3837",
    "hold3839",
    "hold3843",
    "hold3844",
    "hold3849",
    "hold3851",
    "hold3853",
    "hold3855",
    "hold3858",
    "hold3864",
    "hold3865",
    "hold3869",
    "hold3873",
    "hold3877",
    "hold3878",
    "hold3880",
    "hold3884",
    "hold3895",
    "hold3897",
    "hold3901",
    "hold3905",
    "hold3906",
    "hold3908",
    "hold3909",
    "hold3911",
    "hold3913",
    "hold3914",
    "hold3916",
    "hold3917",
    "hold3919",
    "hold3920",
    "hold3921",
    "hold3922",
    "hold3923",
    "hold3925",
    "hold3929",
    "hold3931",
    "hold3932",
    "hold3933",
    "hold3934",
    "hold3935",
    "hold3939",
    "hold3941",
    "hold3942",
    "hold3944",
    "hold3951",
    "hold3952",
    "hold3954",
    "hold3956",
    "hold3959",
    "hold3961",
    "hold3962",
    "hold3967",
    "hold3974",
    "hold3975",
    "hold3981",
    "hold3983",
    "hold3985",
    "hold3986",
    "hold3988",
    "hold3992",
    "hold3994",
    "hold3996",
    "hold3997",
    "hold3999",
    "hold4000",
    "hold4001",
    "hold4002",
    "hold4003",
    "hold4004",
    "hold4009",
    "hold4010",
    "hold4011",
    "hold4012",
    "hold4014",
    "hold4015",
    "hold4019",
    "hold4020",
    "hold4021",
    "hold4034",
    "hold4035",
    "hold4039",
    "hold4041",
    "hold4042",
    "hold4044",
    "hold4045",
    "hold4046",
    "hold4049",
    "hold4050",
    "hold4051",
    "hold4057",
    "hold4058",
    "hold4059",
    "hold4060",
    "hold4061",
    "hold4069",
    "hold4070",
    "hold4071",
    "hold4072",
    "hold4073",
    "hold4074",
    "hold4075",
    "hold4077",
    "hold4078",
    "hold4079",
    "hold4080",
    "hold4081",
    "hold4082",
    "hold4083",
    "hold4084",
    "hold4085",
    "hold4086",
    "hold4087",
    "hold4088",
    "hold4089",
    "hold4090",
    "hold4091",
    "hold4092",
    "hold4093",
    "hold4096",
    "hold4097",
    "hold4109",
    "hold4110",
    "hold4112",
    "hold4113",
    "hold4115",
    "hold4117",
    "hold4118",
    "hold4120",
    "hold4125",
    "hold4126",
    "hold4129",
    "hold4131",
    "hold4132",
    "hold4136",
    "hold4137",
    "hold4140",
    "hold4142",
    "hold4143",
    "hold4144",
    "hold4146",
    "hold4147",
    "hold4152",
    "hold4154",
    "hold4161",
    "hold4164",
    "hold4165",
    "hold4166",
    "hold4167",
    "hold4176",
    "hold4177",
    "hold4179",
    "hold4181",
    "hold4182",
    "hold4183",
    "hold4185",
    "hold4190",
    "hold4191",
    "hold4192",
    "hold4194",
    "hold4195",
    "hold4197",
    "hold4201",
    "hold4202",
    "hold4204",
    "hold4206",
    "hold4207",
    "hold4212",
    "hold4213",
    "hold4214",
    "hold4215",
    "hold4217",
    "hold4218",
    "hold4219",
    "hold4220",
    "hold4221",
    "hold4222",
    "hold4223",
    "hold4224",
    "hold4225",
    "hold4228",
    "hold4229",
    "hold4232",
    "hold4234",
    "hold4235",
    "hold4240",
    "hold4241",
    "hold4244",
    "hold4245",
    "hold4246",
    "hold4247",
    "hold4248",
    "hold4251",
    "hold4252",
    "hold4253",
    "hold4254",
    "hold4255",
    "hold4256",
    "hold4257",
    "hold4260",
    "hold4261",
    "hold4262",
    "hold4265",
    "hold4266",
    "hold4267",
    "hold4268",
    "hold4269",
    "hold4270",
    "hold4271",
    "hold4273",
    "hold4276",
    "hold4277",
    "hold4280",
    "hold4282",
    "hold4284",
    "hold4285",
    "hold4286",
    "hold4287",
    "hold4290",
    "hold4291",
    "hold4292",
    "hold4293",
    "hold4294",
    "hold4295",
    "hold4297",
    "hold4298",
    "hold4302",
    "hold4304",
    "hold4305",
    "hold4306",
    "hold4310",
    "hold4311",
    "hold4315",
    "hold4318",
    "hold4323",
    "hold4324",
    "hold4326",
    "hold4329",
    "hold4331",
    "hold4335",
    "hold4341",
    "hold4345",
    "hold4347",
    "hold4348",
    "hold4351",
    "hold4352",
    "hold4353",
    "hold4354",
    "hold4361",
    "hold4362",
    "hold4365",
    "hold4367",
    "hold4368",
    "hold4369",
    "hold4370",
    "hold4371",
    "hold4372",
    "hold4373",
    "hold4374",
    "hold4376",
    "hold4379",
    "hold4382",
    "hold4383",
    "hold4386",
    "hold4387",
    "hold4388",
    "hold4390",
    "hold4394",
    "hold4395",
    "hold4396",
    "hold4397",
    "hold4399",
    "hold4400",
    "hold4402",
    "hold4403",
    "hold4404",
    "hold4406",
    "hold4407",
    "hold4410",
    "hold4411",
    "hold4412",
    "hold4413",
    "hold4415",
    "hold4416",
    "hold4417",
    "hold4418",
    "hold4419",
    "hold4420",
    "hold4421",
    "hold4423",
    "hold4426",
    "hold4428",
    "hold4430",
    "hold4431",
    "hold4432",
    "hold4434",
    "hold4435",
    "hold4438",
    "hold4440",
    "hold4441",
    "hold4442",
    "hold4443",
    "hold4445",
    "hold4446",
    "hold4447",
    "hold4451",
    "hold4452",
    "hold4453",
    "hold4455",
    "hold4456",
    "hold4459",
    "hold4461",
    "hold4462",
    "hold4463",
    "hold4464",
    "hold4465",
    "hold4466",
    "hold4467",
    "hold4468",
    "hold4472",
    "hold4474",
    "hold4475",
    "hold4476",
    "hold4477",
    "hold4478",
    "hold4479",
    "hold4482",
    "hold4486",
    "hold4487",
    "hold4488",
    "hold4489",
    "hold4490",
    "hold4492",
    "hold4494",
    "hold4495",
    "hold4496",
    "hold4497",
    "hold4498",
    "hold4499",
    "hold4500",
    "hold4501",
    "hold4502",
    "hold4504",
    "hold4505",
    "hold4506",
    "hold4507",
    "hold4508",
    "hold4509",
    "hold4510",
    "hold4511",
    "hold4534",
    "hold4535",
    "hold4545",
    "hold4554",
    "hold4580",
    "hold4582",
    "hold4597",
    "hold4605",
    "hold4608",
    "hold4609",
    "hold4626",
    "hold4660",
    "hold4684",
    "hold4693",
    "hold4694",
    "hold4701",
    "hold4707",
    "hold4710",
    "hold4713",
    "hold4726",
    "hold4737",
    "hold4749",
    "hold4751",
    "hold4753",
    "hold4769",
    "hold4770",
    "hold4775",
    "hold4783",
    "hold4793",
    "hold4794",
    "hold4811",
    "hold4887",
    "hold4891",
    "hold4895",
    "hold4904",
    "hold4905",
    "hold4906",
    "hold4908",
    "hold4915",
    "hold4916",
    "hold4921",
    "hold4922",
    "hold4924",
    "hold4925",
    "hold4926",
    "hold4927",
    "hold4928",
    "hold4931",
    "hold4932",
    "hold4935",
    "hold4963",
    "hold4967",
    "hold5275",
    "hold5276",
    "hold5277",
    "hold5278",
    "hold5279",
    "hold5280",
    "hold5281",
    "hold5282",
    "hold5283",
    "hold5284",
    "hold5285",
    "hold5286",
    "hold5287",
    "hold5288",
    "hold5289",
    "hold5290",
    "hold5291",
    "hold5292",
    "hold5293",
    "hold5294",
    "hold5295",
    "hold5296",
    "hold5297",
    "hold5298",
    "hold5299",
    "hold5300",
    "hold5301",
    "hold5302",
    "hold5303",
    "hold5304",
    "hold5305",
    "hold5306",
    "hold5307",
    "hold5308",
    "hold5310",
    "hold5311",
    "hold5312",
    "hold5313",
    "hold5314",
    "hold5315",
    "hold5316",
    "hold5317",
    "hold5318",
    "hold5319",
    "hold5320",
    "hold5321",
    "hold5322",
    "hold5323",
    "hold5324",
    "hold5325",
    "hold5326",
    "hold5327",
    "hold5328",
    "hold5329",
    "hold5330",
    "hold5331",
    "hold5332",
    "hold5333",
    "hold5334",
    "hold5335",
    "hold5336",
    "hold5337",
    "hold5338",
    "hold5339",
    "hold5340",
    "hold5341",
    "hold5342",
    "hold5343",
    "hold5344",
    "hold5345",
    "hold5346",
    "hold5347",
    "hold5348",
    "hold5349",
    "hold5350",
    "hold5351",
    "hold5352",
    "hold5353",
    "hold5354",
    "hold5355",
    "hold5356",
    "hold5357",
    "hold5358",
    "hold5359",
    "hold5360",
    "hold5361",
    "hold5364",
    "hold5367",
    "hold5368",
    "hold5369",
    "hold5372",
    "hold5373",
    "hold5377",
    "hold5378",
    "hold5379",
    "hold5380",
    "hold5381",
    "hold5382",
    "hold5383",
    "hold5384",
    "hold5385",
    "hold5388",
    "hold5389",
    "hold5390",
    "hold5391",
    "hold5392",
    "hold5393",
    "hold5394",
    "hold5395",
    "hold5396",
    "hold5397",
    "hold5398",
    "hold5399",
    "hold5400",
    "hold5401",
    "hold5403",
    "hold5404",
    "hold5405",
    "hold5406",
    "hold5408",
    "hold5409",
    "hold5410",
    "hold5411",
    "hold5412",
    "hold5413",
    "hold5414",
    "hold5418",
    "hold5419",
    "hold5420",
    "hold5421",
    "hold5422",
    "hold5423",
    "hold5424",
    "hold5425",
    "hold5426",
    "hold5427",
    "hold5428",
    "hold5429",
    "hold5430",
    "hold5437",
    "hold5438",
    "hold5440",
    "hold5441",
    "hold5443",
    "hold5444",
    "hold5445",
    "hold5446",
    "hold5447",
    "hold5455",
    "hold5460",
    "hold5461",
    "hold5462",
    "hold5463",
    "hold5464",
    "hold5467",
    "hold5468",
    "hold5469",
    "hold5470",
    "hold5471",
    "hold5474",
    "hold5479",
    "hold5480",
    "hold5493",
    "hold5496",
    "hold5497",
    "hold5512",
    "hold5515",
    "hold5518",
    "hold5529",
    "hold5530",
    "hold5533",
    "hold5535",
    "hold5537",
    "hold5540",
    "hold5541",
    "hold5543",
    "hold5544",
    "hold5546",
    "hold5547",
    "hold5549",
    "hold5553",
    "hold5554",
    "hold5555",
    "hold5556",
    "hold5559",
    "hold5561",
    "hold5563",
    "hold5564",
    "hold5567",
    "hold5574",
    "hold5575",
    "hold5576",
    "hold5577",
    "hold5578",
    "hold5582",
    "hold5583",
    "hold5585",
    "hold5587",
    "hold5589",
    "hold5594",
    "hold5596",
    "hold5597",
    "hold5602",
    "hold5603",
    "hold5604",
    "hold5607",
    "hold5608",
    "hold5610",
    "hold5611",
    "hold5612",
    "hold5614",
    "hold5615",
    "hold5618",
    "hold5622",
    "hold5623",
    "hold5624",
    "hold5625",
    "hold5626",
    "hold5627",
    "hold5628",
    "hold5630",
    "hold5632",
    "hold5633",
    "hold5634",
    "hold5637",
    "hold5643",
    "hold5647",
    "hold5652",
    "hold5653",
    "hold5654",
    "hold5655",
    "hold5657",
    "hold5659",
    "hold5660",
    "hold5661",
    "hold5665",
    "hold5669",
    "hold5670",
    "hold5671",
    "hold5672",
    "hold5674",
    "hold5677",
    "hold5678",
    "hold5679",
    "hold5680",
    "hold5681",
    "hold5686",
    "hold5687",
    "hold5690",
    "hold5691",
    "hold5692",
    "hold5695",
    "hold5700",
    "hold5701",
    "hold5702",
    "hold5703",
    "hold5704",
    "hold5705",
    "hold5706",
    "hold5710",
    "hold5712",
    "hold5713",
    "hold5714",
    "hold5716",
    "hold5718",
    "hold5722",
    "hold5723",
    "hold5726",
    "hold5732",
    "hold5734",
    "hold5735",
    "hold5741",
    "hold5744",
    "hold5748",
    "hold5750",
    "hold5752",
    "hold5759",
    "hold5763",
    "hold5765",
    "hold5770",
    "hold5771",
    "hold5772",
    "hold5781",
    "hold5782",
    "hold5783",
    "hold5784",
    "hold5785",
    "hold5787",
    "hold5791",
    "hold5795",
    "hold5796",
    "hold5797",
    "hold5798",
    "hold5800",
    "hold5801",
    "hold5802",
    "hold5805",
    "hold5807",
    "hold5809",
    "hold5813",
    "hold5814",
    "hold5818",
    "hold5822",
    "hold5824",
    "hold5826",
    "hold5829",
    "hold5830",
    "hold5831",
    "hold5834",
    "hold5835",
    "hold5837",
    "hold5838",
    "hold5840",
    "hold5842",
    "hold5848",
    "hold5856",
    "hold5859",
    "hold5860",
    "hold5861",
    "hold5862",
    "hold5865",
    "hold5866",
    "hold5868",
    "hold5869",
    "hold5870",
    "hold5872",
    "hold5873",
    "hold5874",
    "hold5876",
    "hold5878",
    "hold5879",
    "hold5880",
    "hold5881",
    "hold5882",
    "hold5884",
    "hold5887",
    "hold5888",
    "hold5889",
    "hold5890",
    "hold5894",
    "hold5896",
    "hold5897",
    "hold5900",
    "hold5902",
    "hold5903",
    "hold5904",
    "hold5905",
    "hold5906",
    "hold5909",
    "hold5911",
    "hold5912",
    "hold5914",
    "hold5915",
    "hold5916",
    "hold5917",
    "hold5918",
    "hold5919",
    "hold5920",
    "hold5922",
    "hold5924",
    "hold5925",
    "hold5926",
    "hold5927",
    "hold5928",
    "hold5929",
    "hold5930",
    "hold5931",
    "hold5932",
    "hold5933",
    "hold5934",
    "hold5935",
    "hold5936",
    "hold5937",
    "hold5938",
    "hold5939",
    "hold5940",
    "hold5941",
    "hold5942",
    "hold5943",
    "hold5944",
    "hold5945",
    "hold5946",
    "hold5947",
    "hold5948",
    "hold5949",
    "hold5950",
    "hold5951",
    "hold5952",
    "hold5953",
    "hold5954",
    "hold5955",
    "hold5956",
    "hold5957",
    "hold5958",
    "hold5959",
    "hold5960",
    "hold5961",
    "hold5962",
    "hold5963",
    "hold5964",
    "hold5965",
    "hold5966",
    "hold5967",
    "hold5968",
    "hold5969",
    "hold5970",
    "hold5971",
    "hold5972",
    "hold5973",
    "hold5974",
    "hold5975",
    "hold5976",
    "hold5977",
    "hold5978",
    "hold5979",
    "hold5980",
    "hold5981",
    "hold5983",
    "hold5984",
    "hold5985",
    "hold5986",
    "hold5987",
    "hold5988",
    "hold5989",
    "hold5990",
    "hold5991",
    "hold5992",
    "hold5993",
    "hold5994",
    "hold5995",
    "hold5996",
    "hold5997",
    "hold5998",
    "hold5999",
    "hold6000",
    "hold6001",
    "hold6002",
    "hold6003",
    "hold6004",
    "hold6005",
    "hold6006",
    "hold6007",
    "hold6008",
    "hold6010",
    "hold6011",
    "hold6012",
    "hold6013",
    "hold6014",
    "hold6015",
    "hold6016",
    "hold6017",
    "hold6018",
    "hold6020",
    "hold6021",
    "hold6023",
    "hold6024",
    "hold6026",
    "hold6027",
    "hold6028",
    "hold6029",
    "hold6030",
    "hold6031",
    "hold6033",
    "hold6034",
    "hold6036",
    "hold6037",
    "hold6038",
    "hold6039",
    "hold6040",
    "hold6041",
    "hold6042",
    "hold6043",
    "hold6044",
    "hold6045",
    "hold6046",
    "hold6047",
    "hold6048",
    "hold6049",
    "hold6050",
    "hold6051",
    "hold6052",
    "hold6053",
    "hold6054",
    "hold6055",
    "hold6056",
    "hold6057",
    "hold6058",
    "hold6059",
    "hold6060",
    "hold6061",
    "hold6062",
    "hold6063",
    "hold6064",
    "hold6065",
    "hold6066",
    "hold6067",
    "hold6068",
    "hold6069",
    "hold6070",
    "hold6071",
    "hold6072",
    "hold6073",
    "hold6074",
    "hold6075",
    "hold6076",
    "hold6077",
    "hold6078",
    "hold6079",
    "hold6080",
    "hold6081",
    "hold6082",
    "hold6083",
    "hold6084",
    "hold6085",
    "hold6088",
    "hold6089",
    "hold6090",
    "hold6091",
    "hold6093",
    "hold6094",
    "hold6095",
    "hold6096",
    "hold6097",
    "hold6099",
    "hold6101",
    "hold6103",
    "hold6105",
    "hold6106",
    "hold6107",
    "hold6108",
    "hold6109",
    "hold6111",
    "hold6112",
    "hold6113",
    "hold6114",
    "hold6115",
    "hold6118",
    "hold6119",
    "hold6134",
    "hold6135",
    "hold6138",
    "hold6142",
    "hold6147",
    "hold6148",
    "hold6150",
    "hold6151",
    "hold6152",
    "hold6153",
    "hold6154",
    "hold6155",
    "hold6156",
    "hold6157",
    "hold6158",
    "hold6159",
    "hold6160",
    "hold6161",
    "hold6162",
    "hold6163",
    "hold6164",
    "hold6165",
    "hold6166",
    "hold6167",
    "hold6168",
    "hold6169",
    "hold6170",
    "hold6171",
    "hold6172",
    "hold6173",
    "hold6174",
    "hold6175",
    "hold6176",
    "hold6177",
    "hold6178",
    "hold6179",
    "hold6180",
    "hold6181",
    "hold6182",
    "hold6183",
    "hold6184",
    "hold6185",
    "hold6186",
    "hold6187",
    "hold6188",
    "hold6189",
    "hold6190",
    "hold6191",
    "hold6192",
    "hold6193",
    "hold6194",
    "hold6195",
    "hold6196",
    "hold6197",
    "hold6198",
    "hold6199",
    "hold6200",
    "hold6201",
    "hold6202",
    "hold6203",
    "hold6204",
    "hold6205",
    "hold6206",
    "hold6207",
    "hold6208",
    "hold6209",
    "hold6210",
    "hold6211",
    "hold6212",
    "hold6213",
    "hold6214",
    "hold6215",
    "hold6216",
    "hold6217",
    "hold6218",
    "hold6219",
    "hold6220",
    "hold6221",
    "hold6222",
    "hold6223",
    "hold6224",
    "hold6225",
    "hold6226",
    "hold6227",
    "hold6228",
    "hold6229",
    "hold6230",
    "hold6231",
    "hold6232",
    "hold6233",
    "hold6235",
    "hold6236",
    "hold6238",
    "hold6239",
    "hold6240",
    "hold6241",
    "hold6242",
    "hold6243",
    "hold6258",
    "hold6260",
    "hold6264",
    "hold6265",
    "hold6271",
    "hold6313",
    "hold6314",
    "hold6328",
    "hold6329",
    "hold6331",
    "hold6332",
    "hold6335",
    "hold6337",
    "hold6340",
    "hold6341",
    "hold6344",
    "hold6345",
    "hold6354",
    "hold6358",
    "hold6361",
    "hold6367",
    "hold6368",
    "hold6369",
    "hold6370",
    "hold6371",
    "hold6372",
    "hold6373",
    "hold6374",
    "hold6375",
    "hold6376",
    "hold6377",
    "hold6378",
    "hold6379",
    "hold6380",
    "hold6381",
    "hold6382",
    "hold6383",
    "hold6384",
    "hold6385",
    "hold6386",
    "hold6387",
    "hold6388",
    "hold6389",
    "hold6390",
    "hold6391",
    "hold6392",
    "hold6393",
    "hold6394",
    "hold6395",
    "hold6396",
    "hold6397",
    "hold6398",
    "hold6399",
    "hold6400",
    "hold6401",
    "hold6402",
    "hold6403",
    "hold6404",
    "hold6405",
    "hold6406",
    "hold6407",
    "hold6408",
    "hold6409",
    "hold6410",
    "hold6411",
    "hold6412",
    "hold6413",
    "hold6414",
    "hold6415",
    "hold6416",
    "hold6417",
    "hold6418",
    "hold6419",
    "hold6420",
    "hold6421",
    "hold6422",
    "hold6423",
    "hold6424",
    "hold6425",
    "hold6426",
    "hold6429",
    "hold6430",
    "hold6431",
    "hold6432",
    "hold6433",
    "hold6434",
    "hold6435",
    "hold6436",
    "hold6437",
    "hold6438",
    "hold6439",
    "hold6440",
    "hold6441",
    "hold6442",
    "hold6443",
    "hold6444",
    "hold6445",
    "hold6446",
    "hold6447",
    "hold6448",
    "hold6449",
    "hold6450",
    "hold6451",
    "hold6452",
    "hold6453",
    "hold6454",
    "hold6455",
    "hold6456",
    "hold6457",
    "hold6458",
    "hold6459",
    "hold6460",
    "hold6461",
    "hold6462",
    "hold6463",
    "hold6464",
    "hold6465",
    "hold6466",
    "hold6467",
    "hold6468",
    "hold6469",
    "hold6470",
    "hold6471",
    "hold6472",
    "hold6473",
    "hold6474",
    "hold6475",
    "hold6476",
    "hold6477",
    "hold6478",
    "hold6479",
    "hold6480",
    "hold6481",
    "hold6482",
    "hold6483",
    "hold6484",
    "hold6485",
    "hold6486",
    "hold6487",
    "hold6488",
    "hold6489",
    "hold6490",
    "hold6491",
    "hold6492",
    "hold6493",
    "hold6494",
    "hold6495",
    "hold6496",
    "hold6497",
    "hold6498",
    "hold6499",
    "hold6500",
    "hold6501",
    "hold6502",
    "hold6503",
    "hold6504",
    "hold6505",
    "hold6506",
    "hold6507",
    "hold6508",
    "hold6509",
    "hold6510",
    "hold6511",
    "hold6512",
    "hold6513",
    "hold6514",
    "hold6515",
    "hold6516",
    "hold6517",
    "hold6518",
    "hold6519",
    "hold6520",
    "hold6521",
    "hold6522",
    "hold6523",
    "hold6524",
    "hold6525",
    "hold6526",
    "hold6527",
    "hold6528",
    "hold6529",
    "hold6530",
    "hold6531",
    "hold6532",
    "hold6534",
    "hold6535",
    "hold6536",
    "hold6537",
    "hold6538",
    "hold6539",
    "hold6540",
    "hold6541",
    "hold6542",
    "hold6543",
    "hold6544",
    "hold6545",
    "hold6546",
    "hold6547",
    "hold6548",
    "hold6549",
    "hold6550",
    "hold6551",
    "hold6552",
    "hold6553",
    "hold6554",
    "hold6555",
    "hold6556",
    "hold6557",
    "hold6558",
    "hold6559",
    "hold6560",
    "hold6561",
    "hold6562",
    "hold6563",
    "hold6564",
    "hold6565",
    "hold6566",
    "hold6567",
    "hold6568",
    "hold6569",
    "hold6570",
    "hold6571",
    "hold6572",
    "hold6573",
    "hold6574",
    "hold6575",
    "hold6576",
    "hold6577",
]
reason = "release 1.3 recovers power on release 1.2's routed top; the removed start cells are dummy loads of the clock trees and hold buffers that timing shows are not needed"

# ------------------------------------------------------------------------------
# Recovery targets
# ------------------------------------------------------------------------------

# Estimates of the recovery stage's edit in run 46, on run 46's lane views,
# read at TT with release 1.2's workload activity before routing: the top's
# own cells 5.311 mW against 6.173 mW, so 104.4 mW in all against release
# 1.2's 105.19 mW with the lanes counted as before, and 3,198 um2 of cells
# against 3,396 um2. The edit removed 155 dummy loads and 1,512 hold
# buffers, resized 1,600 cells and took the wires of 2,919 nets off; the
# lane's router changed 2.6 nets for each net taken off (run 47), or 7,600.
# The timing round after it (flow/power_hold.tcl, run 51) added 22 hold
# buffers (BUFx2) and sized one hold buffer up (BUFx2 to BUFx3) on the
# routed recovery: sign-off read 3,199.76 um2 of cells in run 51. Its
# electrical repair (run 55) puts 23 stepped-down drivers back at their
# start masters (22 NAND2x1p5 to NAND2x2, one INVx1 to INVx3), 0.67 um2
# more: 3,200.43 um2 in the estimate.
[[goal]]
figure = "power_mw"
max    = 104.4

[[goal]]
figure = "cell_area_um2"
max    = 3200.5

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 22

[[goal]]
figure = "cells_removed"
max    = 1667

[[goal]]
figure = "cells_resized"
max    = 1601

[[goal]]
figure = "nets_rerouted"
max    = 8000
