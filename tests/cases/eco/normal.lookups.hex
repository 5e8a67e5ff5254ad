00041400C929755F
10041400737A8AAF
2004150053D05C6D
100416018791C7BB
30041600C51BA687
00041701737A8AAF
20041701737A8AAF
10041902AE8D4584
2004190263AE3D15
00041A0223D0FF33
10041A03A73BF5FD
00041B03012CB423
10041C0453D05C6D
20041C03C1A2FF0B
30041C01CD6B48D5
00041D04FB689DC7
20041E04AE66D6C3
30041E026D6E89D1
00041F05AE8D4584
10041F05F00F93E5
3004200327EFB630
200421055A64874A
00042206A8448B70
10042206F908FE15
2004220662B42998
300422048453E0C4
00042407AE8D4584
100424077ACBDA36
200424077042FEA1
3004240520E8D8EA
10042608DE36E210
30042606EAC4A2AD
2004270856EBDFCE
30042707513BA069
10042809737A8AAF
20042A0940943425
10042B0AC51BA687
00042C08C1A2FF0B
20042C0AAA0759E6
10042D0BF908FE15
20042E0B9836B167
00042F0963AE3D15
2004300C32BB791D
0004310ADAFA1DDE
0004330BC8EBA7E0
0004340CF3DF953E
1004340C737A8AAF
2004340DBF34A4CA
300434085478649B
0004360D8608FDDC
2004360E0ECF7C52
30043609E9342CA6
1004390D7ACBDA36
2004390F7ACBDA36
00043A0E60B8A5EA
10043A0E737A8AAF
30043B0AD967DF0C
00043C0F533234C5
10043C0FCD6B48D5
20043C10B1AE33A5
00043E1091939505
20043E119FFA7FAB
30043F0B3D60D470
0004401112AF3FDB
10044010CD6B48D5
200441121856EBE3
3004410C4F835493
00044312669FA7A7
10044311C1A2FF0B
200443139CDCC9D6
3004440D36C228A3
00044513594841AB
10044512F7B4E7DA
3004450E2433B576
000447146B18EA2A
10044713C51BA687
000448154F537116
3004480F04898734
10044914E34D254D
20044914DE5BDFEB
00044A161C4FDB56
10044C15FD8478FD
00044D17C51BA687
20044D15B775C165
30044D108BB348A5
10044E169D9D4C11
00044F18FA6AC26E
20044F167C140965
30044F11146767DC
100450175A990616
000451195DD5CA48
30045212EF5510EB
0004531A6FAE7C1D
20045317F00F93E5
1004541848C85D97
3004541376254885
0004551B6FF73816
20045518C3956A01
100456193AC34902
0004571C22D7592D
300457147A860DBC
0004581D02249578
200458198608FDDC
1004591A8EB3B0CE
00045A1E8C8B1B1B
20045A1A6AAD767F
30045A15E6E4E0B2
10045C1BCD6B48D5
30045D16633D90EC
00045E1F29201341
30045F17FF760D2D
00046000EC9FE478
1004601CC929755F
300461187E0FACF1
2004621B9938E8FA
000463014D0A310D
1004631DC7A73279
2004631C278CFEFC
300463196152CB57
00046402F422085A
1004651EDAFA1DDE
2004651D257E6FE3
3004661A69C55906
00046703C3956A01
1004671FF3DF953E
2004671E4F4FE2B2
3004671B6F896F62
0004690427FE768D
2004691FEF219F0A
10046A007E9BDB8F
00046B05158025CF
20046B003D7F3A33
30046B1C6739CD14
10046C01C304A623
00046D0663898BDE
20046D01338A699E
10046E02049466B9
30046E1D05CC63A2
00046F07FC60C14D
20046F02A2137919
10047003310E909D
00047108F4111EFF
200471039336B9A6
3004711EFFD28912
1004720475BB33C5
00047309396A031C
10047405C3E3A821
2004740417BC9799
3004741F0A6FD7F2
0004750AA7808CDA
10047606C1754DE0
20047605D061CD29
300476001B44BAFF
1004780738B3E492
20047806E2490385
300479011A3C258C
20047A072CCFBF6A
30047A026E68CD56
00047B0BF00F93E5
20047B088CFE0312
20047D090BF98D58
30047E0363AE3D15
00047F0C74832022
20047F0A3461EEC4
10048008FB84E933
30048004260101E6
0004810DDAFA1DDE
2004810B11BDA3B4
10048209C7656B5A
30048205F442E0E1
2004830CBF1E3515
0004840E737A8AAF
1004850A74832022
30048506D3927EB4
2004860D669FA7A7
300486070A74D823
0004870FC51BA687
1004870B737A8AAF
2004880E553A72D3
3004880817FB4948
000489105DD5CA48
1004890CF2F61018
00048B1105A7E614
30048C096DDDCD49
00048D12D0D53745
10048D0D747BF859
20048D0FC929755F
10048E0ED0BC0273
00048F1390164559
20048F10F908FE15
3004900AF7758F6B
000491144CF5CDD6
1004910F7E1C93D4
20049111C0B89EC7
10049210C2855E68
000494153ED38D02
2004941274FE84AC
3004940BEFEF1917
0004951647461AB1
10049611B4FEED43
2004961372AF38B8
00049717CD6B48D5
3004970C20FB7471
20049814B1AE33A5
00049918737A8AAF
10049912FB689DC7
3004990D8129B819
10049B130EBB892C
20049B15737A8AAF
00049C19DE36E210
20049D16F00F93E5
00049E1ABF34A4CA
20049F1774832022
1004A01463AE3D15
0004A11B737A8AAF
2004A11819D8324D
1004A215C1A2FF0B
3004A20E74832022
2004A319B45CFA03
0004A41CC7A73279
1004A41653D05C6D
3004A40FBF34A4CA
2004A51AC429479D
0004A61D88269356
1004A617EBB3D991
1004A818EFC33102
2004A81BBF34A4CA
0004A91E8B635788
2004AA1C82A6525E
0004AB1F10DAB28D
1004AB191AB71E60
2004AC1DE8528F3E
2004AD1EFD680545
1004AE1AF3D0FFDA
3004AE1035CAFA1B
2004AF1F7E83B01B
1004B01B05A1A859
1004B21C9E22152A
2004B200543223CE
3004B21141081DC1
2004B30155B86054
3004B412750A8B37
0004B50000FCD1E5
2004B50293616F3C
1004B61DC3956A01
3004B613C9373301
0004B701F7B4E7DA
2004B70324857107
2004B804AF41B758
0004B902DAFA1DDE
3004B914CAB975E7
2004BB05A5A11BDD
0004BC03B1AE33A5
1004BC1EF81EEDD7
3004BD15AB0EB3CA
0004BE0453D05C6D
1004BE1FB4FE7654
0004BF05F00F93E5
2004BF06A8F8FD44
3004C016DE36E210
0004C106A3C34309
1004C100A2700327
2004C1078846398F
0004C3075CEC1E34
1004C301A378989A
0004C508A5B5ADFF
2004C6087E9489E6
3004C617F00F93E5
0004C70963AE3D15
1004C702F81EEDD7
2004C7097A33C4AF
2004C90A8E25B5FC
3004C918C929755F
1004CB03F00F93E5
0004CC0AC929755F
2004CC0BE2525DC6
1004CD04534B82B9
0004CE0BF00F93E5
2004CE0CA0B42929
3004D019C290B7BE
0004D10CF7B4E7DA
1004D105C3956A01
2004D10D0ABABF32
2004D20E12601327
0004D30D74832022
0004D40EF908FE15
1004D406DAFA1DDE
2004D50FB2B407BF
3004D51AF67E0F4C
1004D607E206E369
3004D61BC69E8696
0004D70F712B3EBB
2004D7107C3E0C01
0004D910C51BA687
1004D908EEB19C51
3004DA1C87F7D232
1004DB09C8EBA7E0
0004DC11F908FE15
1004DD0AC5730064
0004DE1263AE3D15
2004DF11911BCB22
3004DF1D4F778F22
1004E00B8608FDDC
0004E113DE36E210
2004E112BCC100EB
1004E30CC3956A01
2004E3131019D63E
0004E4148608FDDC
3004E41EC3956A01
0004E615F5545D8D
1004E60D737A8AAF
3004E71FDE36E210
0004E81614FE8BCF
2004E8140A15A2D0
1004E90E74832022
3004E9000EC10548
2004EA15C33E7DFB
0004EB1760B8A5EA
1004EB0F1251BBF9
0004ED186327002B
3004ED01DE36E210
2004EE16D02E73CD
0004EF19DAFA1DDE
1004EF10C531DD10
3004EF025CE979A4
0004F11A57A05DC6
1004F1111E1A05C3
2004F11795F93DC3
0004F31BB57E34FE
1004F312F3A35D3E
2004F318F7B4E7DA
3004F4030C71B954
0004F51C25FB590B
1004F513F5E192BD
3004F504214F7875
2004F619DE36E210
1004F714EE5B1C69
3004F70574FF904A
0004F81D52840776
2004F81AB1AE33A5
1004F915F45F4FD7
0004FA1ED7FB627B
2004FA1BB367F28D
3004FB06F33CB429
0004FC1F6CDFEB19
2004FD1C2E2D651B
3004FD07EDAB6F23
1004FE168FE294B6
2004FE1DAFF0413C
0004FF004F474344
1004FF1764EEA758
2005001EF8B9D107
2005021FFE4DDC65
00050401F00F93E5
30050408C206395A
20050500F6C76611
00050602A9C77677
10050618F908FE15
200507012533FAEB
000508036400D079
20050802A89EF1B5
100509197ACBDA36
00050A0425A45C13
20050A03F4590BD0
30050A0935063993
00050C05222BB497
10050C1ACD6B48D5
00050E0629B22AEB
10050F1BC3956A01
20050F04421CA873
20051105C94669E4
00051207C929755F
1005121CC1A2FF0B
20051306BBB794DB
00051408B1AE33A5
0005160951FA891B
1005161DC929755F
200517078608FDDC
3005170AAF77C62D
0005180A9FFA7FAB
1005191EB1AE33A5
00051A0BE7554A1B
10051A1F712B3EBB
20051A08C1A2FF0B
30051B0B6B5EF4CF
00051C0C53D05C6D
10051C00BF4EECD9
20051C0940943425
10051E017126787D
30051E0C2FFA0725
00051F0D9A12BDB9
20051F0A40387AC3
10052002722F0DF0
2005210B4287C6B7
3005220DFD60C5D2
10052303E1C770AF
0005240EF4037BDF
10052504AAD7AA47
100527055A5FE9F7
0005290FF908FE15
2005290C72CCD594
10052A06AE5051C3
00052B1076071A1F
10052C07DFD505B9
20052C0D5DEF1673
00052D116E9AC223
30052D0E167C015B
10052E087202631B
20052E0E678FB1EE
00052F1258F3F22A
10053009BCE09298
2005300F7F87CC41
3005300FBDC92015
0005311388D37AE0
1005320A6ED72C89
2005321037332E69
000533144178B070
1005340B48D12696
2005341138258148
00053515F378B9E0
1005360CDAFE83F8
200536125165AFD7
0005371660641E18
20053713CCF2239A
0005391715B29970
1005390D50579CEA
200539148E90C35A
30053A1053D05C6D
00053B18B3322DA2
20053B15A489C22E
10053C0EFAA8B23A
00053D1974FE84AC
20053D16773829F3
10053E0F7EE30F65
00053F1A05E62A39
100540104654D318
20054017507214CD
0005411B11AE7403
300541118608FDDC
20054218B108011A
100543115FABF1EB
0005441CB8C64B50
20054419ADCB3CE8
300545126AAD767F
0005461DA79034B5
3005481314FE8BCF
0005491EDFBADC0D
10054912737A8AAF
30054914669FA7A7
20054A1A9205C3D4
10054B13A8448B70
20054B1B58DA1CE6
00054D1FC51BA687
10054D14F5646A59
10054F156E1E6F93
2005501C8608FDDC
00055100FA6AC26E
2005511D7ACBDA36
10055216AE8D4584
0005530178A7E64D
2005531E737A8AAF
300553156EEF49F5
100554178791C7BB
2005551FB1AE33A5
00055802BF34A4CA
10055818B1AE33A5
20055900C1A2FF0B
10055A19DE5BDFEB
00055B03CD6B48D5
20055B01C3956A01
10055C1A56DC6883
30055C166AAD767F
00055E0463AE3D15
10055E1B5CC36A40
20055E02737A8AAF
00056005F367C093
1005601CFB5600CE
2005600353D05C6D
00056206A917F442
20056204F908FE15
30056317816F7FFA
00056407CC9079B8
20056405FA8CF812
0005660879F10B19
30056618FE048930
20056706D9AAED56
00056909C7A73279
2005690702134EC2
00056A0ADAFA1DDE
10056A1DAFEF4B11
20056B08ECFDD8BB
10056C1E9FFA7FAB
20056C09D1385FA7
00056D0BC1A2FF0B
30056E19D59C27C4
10056F1F1856EBE3
0005700C53D05C6D
2005700ADB2D303C
3005701A61C551B8
0005720DF908FE15
2005720BECFDD8BB
2005730C857E458C
0005740EC3956A01
2005750DF03A9CED
3005761BCF97F456
0005770FF0987783
2005790E72AF38B8
00057A10BF34A4CA
30057B1C6327002B
00057D11DAFA1DDE
10057D007ACBDA36
10057E01C7A73279
20057E0FC7A73279
00057F12737A8AAF
1005800200FCD1E5
2005801074832022
3005801D1C4FDB56
00058113E56F9EF3
20058211712B3EBB
0005831437C2E5C7
1005830321AF959A
1005840433357354
200584126ED72C89
20058613F560D5A8
00058715AE8D4584
10058705DE36E210
200588147126787D
00058916F5646A59
1005890663AE3D15
20058A15C5532047
00058B17B9CA692A
10058B07F7758F6B
00058D1874832022
10058E08B1AE33A5
00058F1919D8324D
0005911AA6C113DB
10059109C1A2FF0B
20059116CD6B48D5
1005930A8608FDDC
0005941B2EE59EFE
1005950BCD6B48D5
0005961CF85A7022
20059717CD6B48D5
3005971E278CFEFC
0005981D48754F74
1005990C3D60D470
200599182767D59C
00059A1ECAAEBE01
10059B0DF00F93E5
20059B197E527E93
00059D1FC1D9FBA9
10059D0E534B82B9
20059D1AA5389D19
00059F00F7B4E7DA
20059F1B18D74649
30059F1F7B2D5A93
1005A00F682941DA
2005A11CE9342CA6
1005A21056A36420
0005A301F908FE15
3005A30063AE3D15
1005A411DB294213
2005A51DC3956A01
0005A602BF34A4CA
1005A712010FE4BA
2005A71EE0A3AC1D
1005A913C3CA2CFB
2005A91FA9C152AE
0005AA03712B3EBB
1005AB140521AD32
2005AB0082C5D4E5
0005AC04F7B4E7DA
1005AD15914AD726
2005AD01A378989A
0005AE059B1655C3
2005AF02F28AE279
3005AF01F1E1840D
0005B00602EE6AC2
3005B102A97EDD85
0005B207E48C4300
2005B303DAFA1DDE
3005B303DFFA4DB1
0005B40877809FAB
1005B416C1A2FF0B
1005B51753D05C6D
3005B5041E5BADF1
0005B609B2D38B70
2005B604F00F93E5
1005B718712B3EBB
2005B705F908FE15
0005B80AFE8DA58B
3005B805A1C6A4BB
0005BA0BE5AF642A
1005BA19F908FE15
2005BA06F7B4E7DA
0005BC0C0559926C
1005BC1AC326F908
0005BD0D59863A36
2005BD076E9C2BDF
1005BE1B72AF38B8
0005BF0E8AE805D2
2005BF086CA9C0E9
0005C10F17E80599
2005C1092BA1859B
2005C30AB26C07AF
0005C4101F89E200
1005C41CF938E1D7
3005C406094637EA
2005C50B9FDD9482
0005C6111C320099
1005C71DDFBADC0D
2005C70CDE113D78
0005C81239098BA1
2005C90D0F0DA296
0005CA13283DF266
1005CB1EDAFA1DDE
0005CC144D0FB32E
2005CC0E74832022
3005CC07C1A2FF0B
0005CD158D92A818
1005CD1FB57E34FE
2005CE0F8608FDDC
0005CF16A38BA6EC
3005D008737A8AAF
0005D11750679495
2005D210C1A2FF0B
3005D209F8DD11D5
0005D3181E681392
2005D311CD6B48D5
3005D40A8B85EBFE
0005D6191A074E5B
3005D70B872526C7
1005D80057A05DC6
2005D812C929755F
0005D91AC3956A01
1005D901D13B4A2E
3005D90CA8448B70
2005DA13C7A73279
1005DB02703C9B7C
2005DC14C3956A01
1005DE03CB7733D2
2005DE15A020B733
0005DF1BDAFA1DDE
1005E004F260E7A1
2005E016A424113D
2005E117D431C69E
3005E10DA0A8891C
0005E31CC8EBA7E0
2005E318A198854B
0005E81DCCF976B8
3005E80E712B3EBB
0005EA1E677E3E6E
1005EA05E4DA767C
2005EA19BF34A4CA
2005ED1AC51BA687
3005EE0FB1AE33A5
2005EF1BFA6AC26E
1005F10653D05C6D
2005F11CD4FF1827
0005F21FC929755F
1005F3079B1B532C
2005F31D05D2BB45
0005F400C51BA687
1005F508034DC522
2005F51E3BE4A414
3005F510737A8AAF
0005F60144BA8EBF
1005F6092FC7EF06
1005F70AF1668EC6
2005F71F8A4D937F
3005F711712B3EBB
0005F80247461AB1
2005F9008944FE0C
0005FA033ED38D02
2005FB016C7E81CE
3005FB12F00F93E5
0005FD044BBDBF7C
1005FD0BC5C158FD
2005FD02D3FE14FD
3005FD1335F0A06B
0005FF05540D61CA
2005FF03C66F3FF4
0006000648451800
20060104C22D6C7E
30060114534B82B9
00060207FB253917
1006020CEBB3D991
200603050D7F5B37
2006050678A7E64D
200607079650646C
000608087753D012
2006080840A179BC
00060A096856EE93
20060A0920F74B7A
10060C0DE5CCD7D4
20060C0ABAEE3DCE
30060C15C929755F
00060D0A2A23459D
10060D0E7A688F77
20060E0B36B3E0A3
00060F0B0A79175B
2006100C90A49EC9
0006110C038065B4
2006120D826DFABE
0006130DD88C7856
2006140E94CE2186
0006150E7FD2304D
1006150F695232BA
2006160F41AA0F2F
0006170FE34D254D
10061710D4B67B17
10061911C73009F2
30061B16DE36E210
10061C1274832022
10061D1363AE3D15
20061E10DAFA1DDE
00061F10F7B4E7DA
30061F17C51BA687
200620117853217B
30062018DAFA1DDE
00062111BF34A4CA
10062214A2CF3A2E
200622124B31B5EF
0006241274832022
10062415F1E1840D
2006241374FB4014
000626134863A4C8
20062614DECA1F37
30062619C3956A01
00062814A20A687C
10062816260101E6
00062A1599BAC62E
10062A176819B6ED
20062C154EEB84C0
30062C1A92A3B58D
20062D168184C613
00062E164819AA56
10062F18C51BA687
00063017AF993D85
20063017FD4A68E8
3006301BD0327103
000632189F7B9BE8
20063318FAFB1CF4
3006331C704B4417
000634198DA2EA13
10063619314D1BDD
3006361DD1B8AD89
0006371A49B7BB03
1006381AC75A89EB
20063819FE52FE5B
0006391B2BA8DACC
10063A1B76F62882
20063A1A517710B2
30063A1E4F2C448F
00063B1CF7B4E7DA
00063D1DC3956A01
20063D1B57A05DC6
10063E1C74BB1B4C
00063F1E09EF9656
2006401C63AE3D15
0006411F1F050C5D
1006411DAB9D74BB
00064400A020B733
2006451DBF34A4CA
1006471EE9FED4FB
2006471EB4081DFA
3006471FC6782558
2006491FD6132608
00064B016285DCA0
20064C007CA21EF0
00064D0250FFFEE6
10064E1F43345239
20064E0184289544
30064F00B8E9504F
200650022AEC58F5
000651038608FDDC
300651019D2C3B1F
200652033BB7F230
00065404669FA7A7
100654007753D012
20065504568A0E35
100656013ED38D02
00065705692B3399
100658028608FDDC
0006590605323E35
10065903C929755F
30065902FCAC9AE7
10065A04C1A2FF0B
00065B0743F5736F
20065C05C12F4D35
00065D08483746E5
10065D0574832022
00065F09EE4688BF
20065F064D90A405
0006610A6327002B
200661071EAD5CFA
0006620BF5545D8D
100662061251BBF9
30066203C7A73279
2006630885AD0DCB
0006640C9938E8FA
2006640968F243CF
30066504DAFA1DDE
1006660740BE50D3
100668081855EF67
0006690D63AE3D15
2006690A712B3EBB
10066A09D6B7BACA
30066A05C304A623
00066C0E53D05C6D
10066C0ACB7A9724
20066C0B53D05C6D
20066D0CBF34A4CA
00066E0F97C371C5
10066E0B63AE3D15
20066F0DF00F93E5
30066F067853217B
00067010D84666AF
1006700C260101E6
2006710E74832022
00067211B1AE33A5
2006730F1855EF67
1006740D1E5BADF1
000675128608FDDC
20067510CB7A9724
000676137ACBDA36
1006760EEFEF1917
2006771111F7BE27
00067814C929755F
1006780F175AD8F6
20067912A843FC39
20067A130EBAF9F5
00067C1553D05C6D
20067C14976F192C
30067D07677E3E6E
20067E1530FB7558
00067F16CD6B48D5
200680167B4B41A9
000681176EC2A00C
20068117A63F2F07
000682183AD5487E
100683108129B819
30068308081C4FD9
2006841875643FEC
3006850977E15D6D
0006861953D05C6D
2006861987913884
3006860A3A54F148
10068711DFFA4DB1
0006881ABF34A4CA
2006881A023C048D
3006890BD8A78EC0
10068A1217549928
20068A1B8CA28A30
00068B1B737A8AAF
20068C1C1219E535
30068C0C7AB2CCCA
00068D1CB1AE33A5
10068D13CD6B48D5
30068D0DF1FEAD93
20068E1D6019DBC5
00068F1D7ACBDA36
20068F1EA774A635
10069014F00F93E5
0006921ED2D0F3CC
2006921F15CA6375
0006941F6D55BB82
20069400C1D9FBA9
10069515DB294213
00069600F1A72321
20069601D6B7BACA
10069716AF8B8CD3
3006970E0EB9778F
000699017E2A9E8F
100699177F0D6B98
20069A02C3956A01
00069B028FB07C49
30069B0FC8B2C35A
20069C03712B3EBB
20069E047126787D
30069F10C7A73279
1006A018A154E8C8
2006A005C2C79455
1006A219C7A73279
3006A2117ACBDA36
1006A31A8608FDDC
2006A406B1AE33A5
1006A51B6327002B
2006A70751FA891B
1006A81CC3956A01
2006A90862CF6C28
3006A912E4A19C4B
2006AB09DE5BDFEB
3006AB13DE36E210
2006AC0AE60133E0
3006AE14646FEFF8
2006B00B6401AE9D
1006B21DC3956A01
2006B20C5FA0E966
1006B51EDE36E210
2006B60DAFEF4B11
3006B615214F7875
2006B70ECC832E16
3006B916EA4349F9
2006BB0F61C6D6B5
1006BE1F5CE979A4
2006C010F7B4E7DA
1006C100646FEFF8
2006C311B1AE33A5
3006C417737A8AAF
1006C501F7B4E7DA
2006C512C94669E4
2006C7135D03C12C
1006C802BF34A4CA
2006C814F10A6BF1
1006CA03712B3EBB
2006CA15C0FCB690
1006CC04DAFA1DDE
2006CD16BCEAEE18
1006CF058608FDDC
3006CF18012CB423
1006D2067ACBDA36
2006D217D44FA1F5
3006D2192CCA6963
3006D41ABE58B4F5
1006D507C51BA687
2006D518C7A73279
1006D808F7B4E7DA
2006D819C1A2FF0B
1006D9098608FDDC
3006DA1B39E528B8
2006DC1ADAFA1DDE
3006DC1C090A399D
2006DE1BF3DF953E
2006E01CD13B4A2E
1006E10AC3956A01
2006E21D7853217B
3006E21DA73BF5FD
2006E41ECFB793E2
3006E41E2CD043BF
2006E61F9A43FFCE
1006E70BCD6B48D5
3006E71F7F3A6F05
2006E800B1A8B3AB
2006EA01517A7003
1006EB0C2767D59C
2006EC0295E33A97
1006ED0DC989FE64
1006EF0E3D60D470
2006EF03F7B4E7DA
3006EF0089104DD9
2006F2049B1655C3
3006F201B0483524
2006F405B0843F7C
2006F60602EE6AC2
1006F70FDE36E210
2006F707B3DC20E3
3006F702F00F93E5
2006F90872ADF457
3006FA03DB294213
2006FB09D300D8D5
1006FD10F7B4E7DA
2006FD0ACD19D718
2006FF0BFDF4C633
30070004559ACEAD
3007010593CE77A3
2007030CC51BA687
2007050D314D1BDD
3007050653D05C6D
2007070EBF34A4CA
300709078608FDDC
30070B086EEF49F5
20070C0FC7A73279
20070E10F908FE15
20071011BF34A4CA
20071112C51BA687
20071413DAFA1DDE
20071614C929755F
20071915C10A7B38
300719097ACBDA36
20071B166EA04FF2
20071D17C51C43B0
30071F0AC7A73279
200721187ACBDA36
2007221963AE3D15
3007220BC7A73279
2007241ACD6B48D5
3007250CF908FE15
2007261B53D05C6D
3007270DCEEF42D2
3007280E7C4FD433
2007291CDAFA1DDE
20072B1DFCD8FF6E
30072C0F712B3EBB
30072E10DAFA1DDE
20072F1EDECA1F37
2007311F89D8FF35
2007320057A05DC6
20073501DE36E210
300735117ACBDA36
2007370292FB6273
2007380368B1C36E
20073A04C21F3B45
30073A12F7B4E7DA
20073B0597D59C40
20073D06588E6447
30073E13B1AE33A5
20073F07851712B2
3007401463AE3D15
20074108921185E4
20074309A8A1357B
2007460A3D98547E
2007470B40F035E5
2007490CA5647149
30074915CD6B48D5
20074C0D8608FDDC
30074D164324EACC
300752172767D59C
300754183D60D470
30075B19712B3EBB
3007631ADAFA1DDE
3007661BC5730064
3007691CCB7733D2
30076D1DC51BA687
30076F1EC1A2FF0B
3007791FBF34A4CA
30077C008608FDDC
30077D01C929755F
3007870263AE3D15
30078803DE36E210
3007A104C3956A01
3007A705C51BA687
3007A906F422085A
3007B0074D0A310D
3007B2085A990616
3007BE09D89C6FC8
3007C70A82ED8518
3007CB0B8A3ED49F
3007D30C44BA8EBF
3007DB0DE34D254D
3007DD0E53D05C6D
3007E10FC7A73279
3007E61053D05C6D
3007E711C1A2FF0B
3007E912BF34A4CA
3007EC1363AE3D15
3007F01474832022
3007F515F7B4E7DA
3007F816737A8AAF
30080117F00F93E5
3008061893CE77A3
300818198E0309D7
3008221A054EEAA0
3008251B235DCAD7
3008271CB05DCA9E
30082D1DA520A6F8
3008301EC057260E
3008391F8608FDDC
30083E00DE36E210
30084301C929755F
30084802837E0F13
30084C03F7B4E7DA
30085B0474832022
30086005B1AE33A5
30086306C1A2FF0B
30086607C929755F
30086908C51BA687
30086A09F00F93E5
3008700A8608FDDC
3008730B1C4FDB56
3008780CBDD58F86
3008840D7C7E1EFE
3008870E6EEF49F5
30088B0F533234C5
30088E1014FE8BCF
30089211C1A2FF0B
30089712507214CD
3008A013B46B0A31
3008A214C7BDF596
3008A515C7A73279
3008B21663AE3D15
3008B617F00F93E5
3008B9187ACBDA36
3008BB19F00F93E5
3008BC1AF7B4E7DA
3008BE1B70226865
3008C21CCD6B48D5
3008C91DC51BA687
3008D01EB1AE33A5
3008DF1F62CF6C28
3008E20061C6D6B5
3008E5013D194A79
3008F202F7B4E7DA
3008F703C3956A01
3008FF04E0A3AC1D
30090305A79856DA
30090B064121591E
30090E0782C5D4E5
30091008E3E341DE
30091C09AAC37F38
3009220A009E0BDA
3009250B83B4FE36
30092D0CA9C152AE
3009310D09EF9656
3009380EB38C3B44
30093B0FF28AE279
30094010C51BA687
300945113ED38D02
30094A1238504C9A
30094D134E494B6E
3009531474737145
30095A158988E74C
30095E1658ADF831
300966174B27870C
30096B18912E3B41
30096F197E5700CF
3009711A649DE822
3009761B47461AB1
3009891C314D1BDD
30098E1DFA6AC26E
3009961EDE36E210
3009981F5A7B1F63
3009A600D7453ECA
3009A801DB570742
3009AC02F1E6B6D9
3009B103872A5F78
3009B3040FC99ABB
3009B5050EC10548
3009B8067ACBDA36
FFFFFFFFFFFFFFFF
