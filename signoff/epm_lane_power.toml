# ==============================================================================
# epm_lane_power.toml   Sign-off configuration, release 1.3 lane
# ==============================================================================

include = "signoff/epm_lane.limits.toml"
design  = "designs/epm_lane.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# Release 1.3's lane is release 1.2's routed lane after the power recovery,
# proved against the same synthesis.
[vars]
layout = "build/epm_lane_power"

[files]
synth = "build/epm_lane/1_synth.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/epm_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/epm_lane_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["lane_scan_in*", "lane_scan_out*", "core_scan_in", "core_scan_out"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------------------------

# The lane's own port budgets, split from the top's so that the two levels'
# registers meet on CCLK within one period.

[[timing.port]]
name     = ["lane_data*"]
modes    = ["func"]
input_ns = [0.250, 0.450]
against  = "pin"           # the DSP launches from the LCLK edge at the block pin

[[timing.port]]
name     = ["lane_scan_in*"]
modes    = ["func"]
input_ns = [0.250, 0.450]

[[timing.port]]
name      = ["lane_scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name     = ["evt_credit", "cfg_*", "stat_req", "stat_addr*", "core_scan_in"]
modes    = ["func"]
input_ns = [0.020, 0.400]

[[timing.port]]
name      = ["evt_valid", "evt_data*", "stat_valid", "stat_abort", "stat_data*", "core_scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.400]

# ------------------------------------------------------------------------------
# Ports, shift mode
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["lane_data*", "lane_scan_in*", "evt_credit", "cfg_*", "stat_req", "stat_addr*", "core_scan_in", "scan_en"]
modes    = ["shift"]
input_ns = [1.0, 4.0]

[[timing.port]]
name      = ["lane_scan_out*", "evt_valid", "evt_data*", "stat_valid", "stat_abort", "stat_data*", "core_scan_out"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Drivers and loads, every mode
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The lane holds no SRAM, but the top's bench that tests it does.
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["evt_data[11]"]
reason = "bit 11 is the top bit of the record's spacing field, and spacing counts checked symbols within one window, so it stays below 32"

[[allow]]
what   = "unread_input"
names  = ["cfg_data[7]", "cfg_data[15]", "cfg_data[23]", "cfg_data[31]"]
reason = "a configuration word packs four 7-bit fields on byte boundaries, and the top bit of each byte is unused"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.cfg_toggle", "u_ctrl.cfg_seen", "act_valid", "u_ctrl.stat_toggle", "u_ctrl.stat_seen"]
reason = "request and acknowledge toggles of the configuration transfer and the status read, each into its own sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_flush.a_request", "u_ctrl.u_flush.a_acknowledge", "u_ctrl.u_flush.b_request", "u_ctrl.u_flush.b_acknowledge",
          "u_fifo.u_flush.a_request", "u_fifo.u_flush.a_acknowledge", "u_fifo.u_flush.b_request", "u_fifo.u_flush.b_acknowledge"]
reason = "four-phase flush handshakes of the two crossings, one sync_2ff for each level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.u_wr_pointer_sync.d", "u_fifo.rd_gray", "u_fifo.rd_binary[4]"]
reason = "Gray-coded FIFO pointers, one bit changing a step; the top bit of the read pointer is the same in binary and Gray"

[[crossing]]
scheme = "synchroniser"
from   = ["g_detector[0].u_detector.rst_n"]
reason = "the lane clock's synchronized reset, taken into the core clock to track lane resets"

[[crossing]]
scheme = "reset"
from   = ["lane_rst_n", "core_rst_n"]
reason = "reset pins, asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.held_set"]
to     = ["act_enable", "act_gap", "act_levels"]
reason = "the active set is held on the core side and loaded through a clock gate opened by the synchronized configuration toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.stat_addr_in"]
to     = ["u_ctrl.stat_result"]
reason = "the status address is held while a read is open and sampled on the lane side after the synchronized status toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.stat_result"]
to     = ["stat_data"]
reason = "the status word is held on the lane side and taken on the core side after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.words"]
to     = ["evt_data"]
reason = "FIFO words are read only below the synchronized write pointer"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The recovery starts from release 1.2's routed lane. Cells are only resized
# in place or removed; no start cell moves.
[frozen]
start  = "build/epm_lane/final.odb"
keep   = ["ports", "logic", "pins", "pin_order", "outline", "placement"]
# Generated by eco/power_except.py from epm_lane_power/9_power_changes.txt:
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
    "clkload155",
    "clkload156",
    "clkload157",
    "clkload158",
    "clkload159",
    "clkload16",
    "clkload160",
    "clkload162",
    "clkload163",
    "clkload164",
    "clkload165",
    "clkload166",
    "clkload167",
    "clkload168",
    "clkload169",
    "clkload17",
    "clkload170",
    "clkload171",
    "clkload172",
    "clkload173",
    "clkload174",
    "clkload175",
    "clkload176",
    "clkload177",
    "clkload178",
    "clkload179",
    "clkload18",
    "clkload180",
    "clkload181",
    "clkload182",
    "clkload183",
    "clkload184",
    "clkload185",
    "clkload186",
    "clkload187",
    "clkload188",
    "clkload189",
    "clkload19",
    "clkload190",
    "clkload191",
    "clkload192",
    "clkload193",
    "clkload194",
    "clkload196",
    "clkload197",
    "clkload198",
    "clkload199",
    "clkload2",
    "clkload20",
    "clkload200",
    "clkload201",
    "clkload202",
    "clkload203",
    "clkload204",
    "clkload205",
    "clkload206",
    "clkload207",
    "clkload208",
    "clkload209",
    "clkload21",
    "clkload210",
    "clkload211",
    "clkload212",
    "clkload213",
    "clkload214",
    "clkload215",
    "clkload216",
    "clkload217",
    "clkload218",
    "clkload219",
    "clkload22",
    "clkload220",
    "clkload221",
    "clkload222",
    "clkload223",
    "clkload224",
    "clkload225",
    "clkload226",
    "clkload227",
    "clkload228",
    "clkload229",
    "clkload23",
    "clkload230",
    "clkload231",
    "clkload232",
    "clkload233",
    "clkload234",
    "clkload235",
    "clkload236",
    "clkload237",
    "clkload238",
    "clkload239",
    "clkload24",
    "clkload240",
    "clkload241",
    "clkload242",
    "clkload243",
    "clkload244",
    "clkload245",
    "clkload246",
    "clkload247",
    "clkload248",
    "clkload249",
    "clkload25",
    "clkload250",
    "clkload251",
    "clkload252",
    "clkload253",
    "clkload254",
    "clkload255",
    "clkload256",
    "clkload257",
    "clkload258",
    "clkload259",
    "clkload26",
    "clkload260",
    "clkload261",
    "clkload262",
    "clkload263",
    "clkload264",
    "clkload265",
    "clkload266",
    "clkload267",
    "clkload268",
    "clkload269",
    "clkload27",
    "clkload270",
    "clkload271",
    "clkload28",
    "clkload280",
    "clkload281",
    "clkload282",
    "clkload283",
    "clkload284",
    "clkload285",
    "clkload286",
    "clkload287",
    "clkload288",
    "clkload289",
    "clkload290",
    "clkload291",
    "clkload292",
    "clkload293",
    "clkload294",
    "clkload295",
    "clkload296",
    "clkload297",
    "clkload298",
    "clkload299",
    "clkload300",
    "clkload301",
    "clkload302",
    "clkload303",
    "clkload304",
    "clkload305",
    "clkload306",
    "clkload307",
    "clkload308",
    "clkload309",
    "clkload31",
    "clkload310",
    "clkload311",
    "clkload32",
    "clkload33",
    "clkload34",
    "clkload36",
    "clkload37",
    "clkload38",
    "clkload39",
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
    "hold3756",
    "hold3757",
    "hold3758",
    "hold3759",
    "hold3760",
    "hold3761",
    "hold3762",
    "hold3764",
    "hold3765",
    "hold3766",
    "hold3767",
    "hold3768",
    "hold3769",
    "hold3770",
    "hold3771",
    "hold3772",
    "hold3773",
    "hold3775",
    "hold3777",
    "hold3778",
    "hold3779",
    "hold3780",
    "hold3781",
    "hold3782",
    "hold3783",
    "hold3784",
    "hold3785",
    "hold3787",
    "hold3788",
    "hold3789",
    "hold3790",
    "hold3791",
    "hold3792",
    "hold3793",
    "hold3794",
    "hold3795",
    "hold3796",
    "hold3797",
    "hold3798",
    "hold3799",
    "hold3800",
    "hold3801",
    "hold3804",
    "hold3805",
    "hold3806",
    "hold3811",
    "hold3812",
    "hold3813",
    "hold3815",
    "hold3816",
    "hold3818",
    "hold3819",
    "hold3820",
    "hold3821",
    "hold3822",
    "hold3823",
    "hold3824",
    "hold3825",
    "hold3826",
    "hold3827",
    "hold3830",
    "hold3831",
    "hold3832",
    "hold3834",
    "hold3835",
    "hold3836",
    "hold3837",
    "hold3838",
    "hold3840",
    "hold3841",
    "hold3842",
    "hold3843",
    "hold3844",
    "hold3845",
    "hold3846",
    "hold3847",
    "hold3848",
    "hold3849",
    "hold3850",
    "hold3851",
    "hold3853",
    "hold3854",
    "hold3855",
    "hold3856",
    "hold3857",
    "hold3858",
    "hold3859",
    "hold3860",
    "hold3861",
    "hold3862",
    "hold3863",
    "hold3864",
    "hold3865",
    "hold3866",
    "hold3867",
    "hold3869",
    "hold3871",
    "hold3872",
    "hold3874",
    "hold3875",
    "hold3876",
    "hold3877",
    "hold3878",
    "hold3879",
    "hold3880",
    "hold3882",
    "hold3883",
    "hold3884",
    "hold3886",
    "hold3887",
    "hold3889",
    "hold3890",
    "hold3891",
    "hold3893",
    "hold3896",
    "hold3898",
    "hold3899",
    "hold3900",
    "hold3901",
    "hold3903",
    "hold3904",
    "hold3906",
    "hold3907",
    "hold3909",
    "hold3910",
    "hold3911",
    "hold3912",
    "hold3913",
    "hold3915",
    "hold3917",
    "hold3918",
    "hold3919",
    "hold3920",
    "hold3921",
    "hold3922",
    "hold3923",
    "hold3924",
    "hold3926",
    "hold3927",
    "hold3929",
    "hold3930",
    "hold3932",
    "hold3933",
    "hold3938",
    "hold3939",
    "hold3940",
    "hold3942",
    "hold3943",
    "hold3946",
    "hold3950",
    "hold3961",
    "hold3963",
    "hold3973",
    "hold3981",
    "hold3984",
    "hold3987",
    "hold3991",
    "hold3997",
    "hold4000",
    "hold4005",
    "hold4008",
    "hold4016",
    "hold4021",
    "hold4024",
    "hold4032",
    "hold4035",
    "hold4038",
    "hold4042",
    "hold4067",
    "hold4070",
    "hold4080",
    "hold4084",
    "hold4088",
    "hold4089",
    "hold4092",
    "hold4093",
    "hold4097",
    "hold4101",
    "hold4102",
    "hold4104",
    "hold4108",
    "hold4110",
    "hold4112",
    "hold4114",
    "hold4124",
    "hold4134",
    "hold4156",
    "hold4157",
    "hold4158",
    "hold4160",
    "hold4175",
    "hold4179",
    "hold4188",
    "hold4203",
    "hold4204",
    "hold4206",
    "hold4207",
    "hold4208",
    "hold4210",
    "hold4216",
    "hold4217",
    "hold4227",
    "hold4232",
    "hold4239",
    "hold4245",
    "hold4247",
    "hold4248",
    "hold4252",
    "hold4259",
    "hold4263",
    "hold4265",
    "hold4279",
    "hold4280",
    "hold4284",
    "hold4293",
    "hold4304",
    "hold4306",
    "hold4313",
    "hold4318",
    "hold4330",
    "hold4343",
    "hold4358",
    "hold4359",
    "hold4363",
    "hold4364",
    "hold4367",
    "hold4371",
    "hold4374",
    "hold4379",
    "hold4380",
    "hold4383",
    "hold4391",
    "hold4405",
    "hold4414",
    "hold4435",
    "hold4437",
    "hold4440",
    "hold4442",
    "hold4446",
    "hold4447",
    "hold4451",
    "hold4459",
    "hold4460",
    "hold4465",
    "hold4469",
    "hold4473",
    "hold4474",
    "hold4477",
    "hold4479",
    "hold4494",
    "hold4495",
    "hold4497",
    "hold4500",
    "hold4501",
    "hold4509",
    "hold4511",
    "hold4512",
    "hold4514",
    "hold4517",
    "hold4521",
    "hold4523",
    "hold4525",
    "hold4526",
    "hold4528",
    "hold4535",
    "hold4539",
    "hold4540",
    "hold4549",
    "hold4554",
    "hold4556",
    "hold4562",
    "hold4563",
    "hold4570",
    "hold4580",
    "hold4584",
    "hold4595",
    "hold4596",
    "hold4597",
    "hold4598",
    "hold4599",
    "hold4608",
    "hold4620",
    "hold4621",
    "hold4636",
    "hold4638",
    "hold4640",
    "hold4643",
    "hold4645",
    "hold4647",
    "hold4649",
    "hold4651",
    "hold4654",
    "hold4658",
    "hold4659",
    "hold4660",
    "hold4661",
    "hold4671",
    "hold4681",
    "hold4683",
    "hold4687",
    "hold4692",
    "hold4693",
    "hold4694",
    "hold4703",
    "hold4704",
    "hold4706",
    "hold4708",
    "hold4710",
    "hold4722",
    "hold4729",
    "hold4733",
    "hold4735",
    "hold4736",
    "hold4742",
    "hold4746",
    "hold4747",
    "hold4750",
    "hold4752",
    "hold4758",
    "hold4759",
    "hold4764",
    "hold4765",
    "hold4766",
    "hold4770",
    "hold4773",
    "hold4775",
    "hold4776",
    "hold4777",
    "hold4782",
    "hold4794",
    "hold4796",
    "hold4797",
    "hold4799",
    "hold4806",
    "hold4807",
    "hold4808",
    "hold4810",
    "hold4812",
    "hold4813",
    "hold4815",
    "hold4816",
    "hold4817",
    "hold4819",
    "hold4822",
    "hold4823",
    "hold4828",
    "hold4830",
    "hold4832",
    "hold4834",
    "hold4836",
    "hold4843",
    "hold4844",
    "hold4847",
    "hold4848",
    "hold4854",
    "hold4855",
    "hold4856",
    "hold4857",
    "hold4862",
    "hold4863",
    "hold4865",
    "hold4867",
    "hold4870",
    "hold4877",
    "hold4879",
    "hold4882",
    "hold4887",
    "hold4897",
    "hold4901",
    "hold4903",
    "hold4904",
    "hold4905",
    "hold4907",
    "hold4911",
    "hold4916",
    "hold4917",
    "hold4918",
    "hold4919",
    "hold4920",
    "hold4927",
    "hold4928",
    "hold4929",
    "hold4930",
    "hold4932",
    "hold4933",
    "hold4934",
    "hold4937",
    "hold4939",
    "hold4947",
    "hold4949",
    "hold4951",
    "hold4952",
    "hold4955",
    "hold4959",
    "hold4961",
    "hold4962",
    "hold4963",
    "hold4967",
    "hold4970",
    "hold4971",
    "hold4975",
    "hold4979",
    "hold4984",
    "hold4986",
    "hold4991",
    "hold4992",
    "hold4995",
    "hold4996",
    "hold4999",
    "hold5001",
    "hold5008",
    "hold5011",
    "hold5012",
    "hold5014",
    "hold5015",
    "hold5017",
    "hold5019",
    "hold5024",
    "hold5028",
    "hold5030",
    "hold5034",
    "hold5035",
    "hold5038",
    "hold5043",
    "hold5044",
    "hold5045",
    "hold5046",
    "hold5047",
    "hold5048",
    "hold5052",
    "hold5054",
    "hold5055",
    "hold5056",
    "hold5058",
    "hold5061",
    "hold5064",
    "hold5067",
    "hold5068",
    "hold5072",
    "hold5073",
    "hold5074",
    "hold5077",
    "hold5079",
    "hold5082",
    "hold5087",
    "hold5088",
    "hold5090",
    "hold5091",
    "hold5092",
    "hold5093",
    "hold5094",
    "hold5098",
    "hold5099",
    "hold5101",
    "hold5104",
    "hold5105",
    "hold5107",
    "hold5109",
    "hold5110",
    "hold5112",
    "hold5114",
    "hold5116",
    "hold5117",
    "hold5118",
    "hold5119",
    "hold5122",
    "hold5127",
    "hold5128",
    "hold5131",
    "hold5132",
    "hold5133",
    "hold5134",
    "hold5135",
    "hold5137",
    "hold5141",
    "hold5142",
    "hold5148",
    "hold5149",
    "hold5152",
    "hold5154",
    "hold5155",
    "hold5156",
    "hold5157",
    "hold5159",
    "hold5160",
    "hold5161",
    "hold5162",
    "hold5163",
    "hold5164",
    "hold5166",
    "hold5167",
    "hold5168",
    "hold5169",
    "hold5171",
    "hold5172",
    "hold5174",
    "hold5175",
    "hold5177",
    "hold5178",
    "hold5180",
    "hold5181",
    "hold5182",
    "hold5184",
    "hold5186",
    "hold5189",
    "hold5190",
    "hold5192",
    "hold5196",
    "hold5198",
    "hold5199",
    "hold5200",
    "hold5201",
    "hold5204",
    "hold5207",
    "hold5208",
    "hold5209",
    "hold5211",
    "hold5215",
    "hold5216",
    "hold5219",
    "hold5220",
    "hold5222",
    "hold5223",
    "hold5224",
    "hold5225",
    "hold5226",
    "hold5227",
    "hold5229",
    "hold5231",
    "hold5232",
    "hold5233",
    "hold5234",
    "hold5235",
    "hold5236",
    "hold5237",
    "hold5238",
    "hold5239",
    "hold5240",
    "hold5242",
    "hold5244",
    "hold5246",
    "hold5247",
    "hold5248",
    "hold5249",
    "hold5251",
    "hold5252",
    "hold5253",
    "hold5254",
    "hold5255",
    "hold5256",
    "hold5257",
    "hold5258",
    "hold5260",
    "hold5262",
    "hold5263",
    "hold5264",
    "hold5265",
    "hold5266",
    "hold5267",
    "hold5268",
    "hold5269",
    "hold5270",
    "hold5271",
    "hold5272",
    "hold5273",
    "hold5274",
    "hold5276",
    "hold5279",
    "hold5281",
    "hold5282",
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
    "hold5298",
    "hold5299",
    "hold5300",
    "hold5301",
    "hold5302",
    "hold5303",
    "hold5304",
    "hold5305",
    "hold5306",
    "hold5309",
    "hold5310",
    "hold5312",
    "hold5313",
    "hold5314",
    "hold5315",
    "hold5316",
    "hold5317",
    "hold5318",
    "hold5319",
    "hold5320",
    "hold5323",
    "hold5324",
    "hold5325",
    "hold5326",
    "hold5327",
    "hold5330",
    "hold5331",
    "hold5332",
    "hold5333",
    "hold5334",
    "hold5337",
    "hold5338",
    "hold5339",
    "hold5340",
    "hold5342",
    "hold5343",
    "hold5344",
    "hold5345",
    "hold5346",
    "hold5347",
    "hold5349",
    "hold5350",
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
    "hold5362",
    "hold5364",
    "hold5365",
    "hold5366",
    "hold5367",
    "hold5368",
    "hold5369",
    "hold5371",
    "hold5372",
    "hold5373",
    "hold5374",
    "hold5375",
    "hold5376",
    "hold5377",
    "hold5378",
    "hold5380",
    "hold5381",
    "hold5382",
    "hold5383",
    "hold5385",
    "hold5386",
    "hold5389",
    "hold5390",
    "hold5391",
    "hold5392",
    "hold5393",
    "hold5394",
    "hold5395",
    "hold5396",
    "hold5397",
    "hold5399",
    "hold5400",
    "hold5402",
    "hold5403",
    "hold5404",
    "hold5405",
    "hold5406",
    "hold5408",
    "hold5409",
    "hold5411",
    "hold5412",
    "hold5413",
    "hold5414",
    "hold5415",
    "hold5417",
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
    "hold5429",
    "hold5430",
    "hold5431",
    "hold5432",
    "hold5434",
    "hold5435",
    "hold5436",
    "hold5437",
    "hold5438",
    "hold5439",
    "hold5440",
    "hold5441",
    "hold5442",
    "hold5443",
    "hold5445",
    "hold5446",
    "hold5447",
    "hold5448",
    "hold5450",
    "hold5451",
    "hold5452",
    "hold5453",
    "hold5454",
    "hold5456",
    "hold5458",
    "hold5459",
    "hold5460",
    "hold5461",
    "hold5462",
    "hold5463",
    "hold5465",
    "hold5466",
    "hold5467",
    "hold5469",
    "hold5470",
    "hold5471",
    "hold5472",
    "hold5474",
    "hold5475",
    "hold5477",
    "hold5478",
    "hold5479",
    "hold5480",
    "hold5482",
    "hold5483",
    "hold5487",
    "hold5488",
    "hold5489",
    "hold5490",
    "hold5491",
    "hold5492",
    "hold5494",
    "hold5495",
    "hold5496",
    "hold5497",
    "hold5499",
    "hold5500",
    "hold5501",
    "hold5502",
    "hold5503",
    "hold5507",
    "hold5508",
    "hold5509",
    "hold5510",
    "hold5512",
    "hold5514",
    "hold5515",
    "hold5516",
    "hold5518",
    "hold5519",
    "hold5520",
    "hold5521",
    "hold5522",
    "hold5524",
    "hold5525",
    "hold5526",
    "hold5527",
    "hold5530",
    "hold5531",
    "hold5533",
    "hold5534",
    "hold5535",
    "hold5536",
    "hold5538",
    "hold5539",
    "hold5540",
    "hold5541",
    "hold5543",
    "hold5544",
    "hold5545",
    "hold5546",
    "hold5547",
    "hold5548",
    "hold5550",
    "hold5551",
    "hold5552",
    "hold5553",
    "hold5554",
    "hold5556",
    "hold5557",
    "hold5558",
    "hold5559",
    "hold5560",
    "hold5561",
    "hold5562",
    "hold5563",
    "hold5565",
    "hold5566",
    "hold5567",
    "hold5569",
    "hold5570",
    "hold5571",
    "hold5572",
    "hold5573",
    "hold5576",
    "hold5577",
    "hold5578",
    "hold5580",
    "hold5581",
    "hold5582",
    "hold5583",
    "hold5584",
    "hold5585",
    "hold5586",
    "hold5587",
    "hold5588",
    "hold5589",
    "hold5591",
    "hold5592",
    "hold5593",
    "hold5594",
    "hold5595",
    "hold5597",
    "hold5599",
    "hold5600",
    "hold5601",
    "hold5602",
    "hold5603",
    "hold5604",
    "hold5605",
    "hold5606",
    "hold5607",
    "hold5608",
    "hold5609",
    "hold5610",
    "hold5611",
    "hold5613",
    "hold5614",
    "hold5615",
    "hold5616",
    "hold5617",
    "hold5619",
    "hold5620",
    "hold5622",
    "hold5623",
    "hold5624",
    "hold5625",
    "hold5626",
    "hold5627",
    "hold5628",
    "hold5629",
    "hold5630",
    "hold5631",
    "hold5632",
    "hold5633",
    "hold5635",
    "hold5636",
    "hold5638",
    "hold5639",
    "hold5641",
    "hold5643",
    "hold5644",
    "hold5645",
    "hold5646",
    "hold5647",
    "hold5648",
    "hold5649",
    "hold5650",
    "hold5651",
    "hold5652",
    "hold5653",
    "hold5654",
    "hold5655",
    "hold5657",
    "hold5658",
    "hold5659",
    "hold5660",
    "hold5661",
    "hold5662",
    "hold5664",
    "hold5665",
    "hold5666",
    "hold5667",
    "hold5668",
    "hold5669",
    "hold5671",
    "hold5672",
    "hold5673",
    "hold5674",
    "hold5675",
    "hold5676",
    "hold5677",
    "hold5678",
    "hold5679",
    "hold5680",
    "hold5681",
    "hold5682",
    "hold5683",
    "hold5684",
    "hold5686",
    "hold5687",
    "hold5688",
    "hold5689",
    "hold5690",
    "hold5691",
    "hold5693",
    "hold5694",
    "hold5695",
    "hold5696",
    "hold5699",
    "hold5700",
    "hold5701",
    "hold5702",
    "hold5703",
    "hold5704",
    "hold5705",
    "hold5706",
    "hold5708",
    "hold5709",
    "hold5710",
    "hold5711",
    "hold5712",
    "hold5713",
    "hold5714",
    "hold5716",
    "hold5717",
    "hold5718",
    "hold5719",
    "hold5721",
    "hold5722",
    "hold5723",
    "hold5724",
    "hold5725",
    "hold5726",
    "hold5727",
    "hold5728",
    "hold5729",
    "hold5731",
    "hold5732",
    "hold5733",
    "hold5735",
    "hold5736",
    "hold5737",
    "hold5739",
    "hold5740",
    "hold5741",
    "hold5743",
    "hold5744",
    "hold5745",
    "hold5746",
    "hold5748",
    "hold5808",
    "hold5818",
    "hold5822",
    "hold5903",
    "hold5910",
    "hold5922",
    "hold5927",
    "hold5937",
    "hold5942",
    "hold5945",
    "hold5958",
    "hold5960",
    "hold5966",
    "hold5969",
    "hold5974",
    "hold5976",
    "hold5978",
    "hold5979",
    "hold5982",
    "hold5985",
    "hold5987",
    "hold5993",
    "hold5999",
    "hold6002",
    "hold6004",
    "hold6005",
    "hold6006",
    "hold6014",
    "hold6017",
    "hold6020",
    "hold6022",
    "hold6024",
    "hold6025",
    "hold6026",
    "hold6030",
    "hold6031",
    "hold6033",
    "hold6035",
    "hold6039",
    "hold6043",
    "hold6044",
    "hold6049",
    "hold6054",
    "hold6057",
    "hold6060",
    "hold6061",
    "hold6062",
    "hold6063",
    "hold6067",
    "hold6069",
    "hold6070",
    "hold6072",
    "hold6074",
    "hold6075",
    "hold6077",
    "hold6078",
    "hold6080",
    "hold6081",
    "hold6082",
    "hold6083",
    "hold6084",
    "hold6085",
    "hold6087",
    "hold6089",
    "hold6090",
    "hold6092",
    "hold6094",
    "hold6095",
    "hold6097",
    "hold6099",
    "hold6100",
    "hold6101",
    "hold6107",
    "hold6109",
    "hold6110",
    "hold6111",
    "hold6113",
    "hold6114",
    "hold6115",
    "hold6116",
    "hold6118",
    "hold6120",
    "hold6121",
    "hold6122",
    "hold6123",
    "hold6124",
    "hold6125",
    "hold6128",
    "hold6134",
    "hold6136",
    "hold6137",
    "hold6138",
    "hold6141",
    "hold6144",
    "hold6146",
    "hold6147",
    "hold6149",
    "hold6150",
    "hold6152",
    "hold6155",
    "hold6156",
    "hold6157",
    "hold6158",
    "hold6160",
    "hold6162",
    "hold6164",
    "hold6165",
    "hold6168",
    "hold6170",
    "hold6171",
    "hold6172",
    "hold6176",
    "hold6178",
    "hold6179",
    "hold6180",
    "hold6181",
    "hold6182",
    "hold6183",
    "hold6185",
    "hold6186",
    "hold6189",
    "hold6190",
    "hold6191",
    "hold6193",
    "hold6194",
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
]
reason = "release 1.3 recovers power on release 1.2's routed lane; the removed start cells are dummy loads of the clock trees and hold buffers that timing shows are not needed"

# ------------------------------------------------------------------------------
# Recovery targets
# ------------------------------------------------------------------------------

# Estimates of the recovery stage's edit in run 46, read at TT with release
# 1.2's workload activity before routing: 9.054 mW against 9.286 mW, and
# 4,495.7 um2 of cells against 4,653.5 um2. The edit removed 295 dummy loads
# and 1,107 hold buffers, resized 509 cells and took the wires of 1,694 nets
# off; the router moves neighbours too, up to 2.7 nets for each net taken
# off in release 1.2's development copy, or 4,574.
[[goal]]
figure = "power_mw"
max    = 9.10

[[goal]]
figure = "cell_area_um2"
max    = 4500.0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 1402

[[goal]]
figure = "cells_resized"
max    = 509

[[goal]]
figure = "nets_rerouted"
max    = 5000
