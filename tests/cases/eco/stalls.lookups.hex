00037D0053D05C6D
10037E00DE36E210
20037E007ACBDA36
30037E00DE36E210
00037F01DE36E210
20038001E7DE607D
300380018B560E7E
00038102C3956A01
10038101B1AE33A5
20038202C3956A01
00038303F0987783
100383025F778AC1
20038403F69CAAF1
300384025CE979A4
0003850440C00779
300386039943E896
00038705973BFB37
10038803DE5BDFEB
200388040AC940B4
00038906B358461C
300389043D287403
10038A047ACBDA36
20038A057CF538DE
00038B079D001193
30038B05B8EE16D8
20038C06F98A4214
00038D08BFA45CA3
10038D05C7A73279
00038E0994B06F45
20038E077AA5ECEA
30038F060D1ABEA2
0003900A0E2B3A03
200390080128A539
0003920B180118D7
10039206C1A2FF0B
20039209C6A892EF
2003930A72023DB2
0003940C9E662C6F
2003950BC29AC417
10039707DE36E210
2003970C70F9A83F
30039807316A2094
2003990D5392D07F
00039A0DF81EEDD7
10039B08C3956A01
20039B0EF66FE7C3
30039B08F336779E
00039C0EF4111EFF
10039D09F4111EFF
20039D0F9FF3F405
20039F10F25E1F4B
0003A00F737A8AAF
3003A2090FC99ABB
0003A31053D05C6D
2003A411A9C152AE
0003A511C1A2FF0B
2003A512A378989A
3003A50AC7A73279
1003A60AF81EEDD7
0003A712737A8AAF
2003A71392A3B58D
3003A70B737A8AAF
0003A913B1AE33A5
2003A91463AE3D15
3003A90CC1A2FF0B
0003AA14F00F93E5
1003AC0BA561A8C4
2003AC157ACBDA36
0003AE15DE36E210
1003AE0C260BD3C9
2003AE16F9B71252
3003AF0DC3956A01
1003B00D6AD1B4F3
2003B017C929755F
0003B116F00F93E5
2003B318CD6B48D5
3003B30E712B3EBB
0003B417F7B4E7DA
0003B518B1AE33A5
1003B60E7FDF21A4
3003B60FC929755F
0003B719C51BA687
0003B91A44BA8EBF
3003B91074832022
1003BB0F6F138869
0003BC1BF00F93E5
3003BD11F00F93E5
0003BE1C93CE77A3
0003BF1DA9C77677
1003BF1036009F2F
3003C012C3956A01
0003C11E35F0A06B
3003C21363AE3D15
0003C31FD5F93E85
1003C311A3DB6C3E
0003C500AB49B95D
3003C5141E5BADF1
1003C812A7ED34B6
0003C901C929755F
3003C9150C82FC1C
0003CB027840EB6D
0003CC03C51C43B0
1003CC13579B6209
3003CD1653D05C6D
0003CE047029E27D
1003CF1473587739
3003CF177A688F77
0003D00547C18111
0003D106D3EAAB05
1003D115A8C01C49
3003D11816A7C6EF
0003D307ED84A51C
0003D50822AD4CC0
3003D5198A46701F
0003D609610EAD00
3003D71A63AE3D15
0003D90AC7A73279
0003DC0B7ACBDA36
1003DC161A704E86
3003DD1B7ACBDA36
0003DF0CC7A73279
3003E01CC3956A01
1003E117D43CE77C
0003E20D70C1DF79
3003E21DE0A3AC1D
0003E30E20A70027
3003E31EA378989A
0003E50FC51BA687
0003E710D36F44A5
3003E71F972DE6F9
3003EA00F522A8EF
0003EB11F7B4E7DA
3003EC0192A3B58D
0003EE12CD6B48D5
1003EE188D65C2A7
0003F113F00F93E5
1003F1199DA2163E
3003F202737A8AAF
0003F31456A36420
0003F515E0879917
3003F603C929755F
0003F71692C29947
1003F71A91F435E2
0003F917963B40C3
1003FA1BA1E90148
3003FB04F00F93E5
0003FC18FDE27B65
0003FE193E65704F
0004001A93CE77A3
3004000545CE8113
1004011CCD6B48D5
0004021B9DCF5771
0004041CF1FBFF3B
0004061DACCD531D
1004061DC51BA687
0004071E5E6FB7F4
0004091F9ED7ECE4
1004091E4D0A310D
30040906A73BEA85
00040B005CEC1E34
10040B1F6FAE7C1D
30040C07A9C77677
00040D01559ACEAD
30041008534B82B9
00041102E0F529C5
10041200F31972E7
00041303E34475B9
3004130993CE77A3
00041404D378281F
3004160AC057260E
00041805A5B5ADFF
3004180B88DD2AFD
10041901E34D254D
00041A0674832022
10041B029D9D4C11
00041C07737A8AAF
10041D03AE722F1E
00041F0811F84D5E
00042009976FA863
3004200C4BB2177A
0004220A09EE112F
0004240B2748F37D
3004240D4AA98207
20042519F7B4E7DA
0004260C77C0B3CD
3004270EA49A402D
2004281AC7A73279
0004290D2AA0D4E4
1004290443345239
20042A1B6ECF7483
00042B0E23D0FF33
00042D0FEFAD5433
10042D05AE930837
20042D1C8B635788
30042D0F35F0A06B
00042F107B648790
10042F06AC43BC43
20042F1DA5E4065A
3004301045CE8113
2004311EAF84A1D5
000432117314E542
30043211AB49B95D
2004331F1E57B433
000434129B06FEF6
20043500CD6B48D5
00043613EA1948D5
100436077753D012
2004370153F08407
30043712737A8AAF
00043914D8321279
100439082A23459D
200439023AD5487E
00043B157A543B41
00043D16AE8D4584
20043D03C7A73279
30043D1353D05C6D
30044014B1AE33A5
20044204CD6B48D5
1004430953D05C6D
30044315F7B4E7DA
1004450A737A8AAF
00044617F8DD11D5
1004470B23D0FF33
1004480CA4ECAA09
00044918F8DD11D5
3004491663AE3D15
00044A19FB689DC7
00044C1AF5646A59
10044F0DB1AE33A5
1004510EDE5BDFEB
30045117F7B4E7DA
0004531B7ACBDA36
300453185CB4F583
0004541C712B3EBB
1004540FAFEF4B11
3004561978720AB3
0004581DF7B4E7DA
3004591A1F89E200
00045A1E72ADF457
00045C1F61B58EBB
30045C1BFED71E4B
00045E0082685270
10045E10421CA873
3004601C7430373D
0004610178720AB3
10046111E7A4E941
00046202A2BBA9B8
3004621D4A9C70F3
10046312E39320C9
00046403F00F93E5
3004651E8AE080FD
00046604CD6B48D5
3004671FEE4B88D7
0004680553F08407
1004691383ABF3DD
00046A0695FDC2F9
00046C0793AE7705
30046D0000243AAC
00046E081E646BE7
000470098225346F
30047001DD7FEF9C
0004720A70BD8FAD
3004730273C2E3DC
0004740BF3707E89
0004760CAD5FC1B4
10047614E60133E0
100478151B381ED2
0004790DEBACADA9
10047A16FD32E1FC
30047A03C1C2DA6C
00047B0EF72780DA
00047D0F91AC4890
00047F10EFEE811F
10047F17ED3E1696
30047F0422340F87
100480183344CACB
000481112767D59C
3004810595DDA28A
10048219FAAC5EE1
0004831218D74649
000485138C569618
1004851A2918F3BB
000486141B0B4BFE
30048606DEA73255
0004891538662E4C
00048B1608F965A1
00048D173E42E6C5
10048E1BB3D53A0C
00048F18A1ADEE9F
00049119CC1CCB54
0004931A41B645B1
1004931C0674A8AB
30049307E02D6EDB
0004941BE59AD11E
1004951D00AB8978
0004961C616073F3
0004981D36F1973E
0004991E8B1E3F08
10049A1E6DD78D71
00049B1FB177165A
00049C0001EED6AA
10049C1F5731AA70
00049E01A3FA14B4
0004A00207F30A18
0004A20334A24B4A
1004A200D84D5546
0004A4042FF4E36A
1004A5012C3DBD12
0004A60506B49108
1004A702294763C8
3004A708A3118843
0004A90664A952FE
1004AA03CD0759AE
1004AB04CF56A5A2
0004AD07C51BA687
0004AE08DE36E210
0004B109C51BA687
1004B10513E6CF4B
3004B109A59D1435
1004B306F2B518A7
0004B50ACD6B48D5
3004B60A737A8AAF
0004B70BDE36E210
3004B80BA4ECAA09
0004B90C68B1C36E
0004BB0D5CE979A4
0004BC0E92FB6273
0004BE0F60622120
0004BF10EF16D706
3004C00CFB689DC7
0004C21174832022
0004C312B1AE33A5
1004C307BBB794DB
0004C613F7B4E7DA
1004C708EEB68BC6
0004C8147430373D
3004C90DB04BDA73
0004CA155CB4F583
1004CA09FFC4607D
1004CB0ADF119CC8
0004CD16C929755F
3004CE0E9EC31D4D
0004D01763AE3D15
1004D00BF2C8543E
0004D218EFEF1917
3004D20FC9B70AAB
0004D519C3956A01
0004D71A92A3B58D
1004D70CECC420D0
3004D810A8FA8AEC
0004D91BC51BA687
0004DD1C53D05C6D
1004DD0DBD91C2BD
0004E01DF00F93E5
1004E00E0AB1A1A6
1004E10F40C38A75
3004E21138448345
0004E31E63AE3D15
0004E71FEFEF1917
1004E7109CDEFF08
0004E800F7758F6B
0004EA017484D2C9
0004EC021A31D4ED
0004ED0348BD4768
1004F011C3DA7CD1
0004F104F1E1840D
0004F305558E75B9
0004F40658E65720
0004F60796116AA3
3004F6128756CD24
0004F708A97EDD85
0004F909C29A190E
1004FB12F7B4E7DA
3004FC13276FA038
0005000AB1AE33A5
10050113DE36E210
300501142D34E817
0005040BB1E1B607
30050415A73BF5FD
0005060CAFEF4B11
10050614737A8AAF
10050A157ACBDA36
00050B0DDE36E210
30050C167ACBDA36
00050E0E737A8AAF
10050F16D2D0F3CC
0005110F2B765328
00051310FB689DC7
30051417C51BA687
30051818C929755F
00051911FB689DC7
10051A17CD3CE86E
10051C18EF803E06
10051E19412159DE
00051F12C3956A01
1005211ADAAE6378
00052313C929755F
1005251BC9E2CA3D
30052519CD6B48D5
0005261463AE3D15
0005281591FA5721
1005291C452F28B6
3005291AC1A2FF0B
00052A169F7758C7
30052B1BC7A73279
00052C1776CD0A42
10052D1D6D55BB82
00052E183B9FA493
00053019AAEB050B
1005301E3A70B2EC
3005301C63AE3D15
0005321AF948A034
3005321DA917F442
0005331B27D412AF
3005341EC84EA642
0005351C4F0D1775
3005361FCA4E84BC
1005371F444691C0
10053900CCBB0B57
00053A1DED9FAE03
10053B01377762B8
00053D1EA1C6A4BB
30053D00C0C82FEE
00053F1FDFFA4DB1
00054000260101E6
3005400162D36DF8
0005420190821859
100543024950148D
0005440298276C4E
00054603BB6D1171
00054804D4EB173B
10054903CA6BBF63
30054A025A866219
00054C054E616E1C
00054F0658020997
000551070420C189
1005520450F56882
000553086819B6ED
30055303C85904B7
10055505EA55D39A
00055609712B3EBB
0005590ACD6B48D5
10055906DC03F062
00055B0BEA3CC219
10055B0788138896
00055D0CF0857C2D
10055D086AB8A648
30055D04CFDF7B0B
00055F0DAF2B1D0E
3005600552F58D50
0005610EADBFAB48
10056109DE8F7C54
0005630F7F53166E
00056510215E5478
1005650AE45392B0
0005671181458164
1005670BDE8F7C54
0005691245775B20
30056906CC0B8809
00056B1324C4976B
00056D14BC7B5E83
30056F07740D5165
00057315122A4933
1005730CE011BF3A
30057308C5A6D123
00057616D967DF0C
30057609D5731EBD
000578172767D59C
00057A18C51BA687
30057A0AD67BB430
00057B19C7A73279
10057B0DC8967D80
30057B0B239B9319
00057E1AC3956A01
0005801B737A8AAF
0005821C012CB423
1005820E8B6B69FD
3005830CC6777CAB
0005841DC318E357
0005861E51CD993D
1005860F06F7DDC0
0005871F61AB79E5
000589007177C77F
30058B0DC929755F
00058C01C51BA687
30058C0EF7B4E7DA
00058D02C1A2FF0B
10058E10E80687A6
30058F0F63AE3D15
00059103C51BA687
30059210C3956A01
10059311C1A2FF0B
0005940443345239
3005941126AA6052
00059605AF9B9DAA
10059612B05941B9
000598068DD6EDF3
00059A0702BFB001
00059B08AE930837
10059B135DEF1673
10059C14507214CD
00059E0944BA8EBF
10059F15F00F93E5
0005A00AAF702A5D
0005A20B7430700E
0005A40CFD7020ED
1005A516712B3EBB
0005A70D4376D522
0005A80E0D64EC53
1005A917EDBB81B3
0005AA0F6CBB1AA9
1005AB1830BE3542
0005AC1043645365
1005AC19E025AEDD
3005AC1208A28D2A
0005AE1113569E04
0005B012BF29F63A
1005B11A3349C134
0005B21310CB1212
1005B31BAA95DCF1
3005B313FC60C14D
0005B414BCDAAA46
0005B6156515C6B4
1005B61CEB18D1DB
0005B816533D14DF
1005BA1D9358DE28
0005BC17314D1BDD
1005BC1E297A321B
0005BE184141E743
1005BE1FB8E8205A
0005C019F01BB8A2
1005C100ACE528E5
0005C21AAA15046D
3005C3141F050C5D
1005C4018D3AFAA3
2005C405F7B4E7DA
0005C51BD69DB2D8
3005C515B8A718EB
1005C702F68F46F5
2005C706C929755F
0005C91CC3956A01
2005C907F00F93E5
3005CA1614C28D7E
0005CB1DC1A2FF0B
1005CB032D458DC6
2005CB08C057260E
1005CD04ED652095
2005CD09A73BEA85
3005CD178A1BA670
0005CE1EDE36E210
0005CF1F712B3EBB
1005CF05C8BF0668
2005D00A559ACEAD
0005D100CD6B48D5
1005D106E619E8B6
0005D30153F08407
2005D40BDE36E210
1005D5073C95DC74
2005D50CC51BA687
0005D602D967DF0C
2005D70D74832022
3005D718860DD798
0005D803394F0BF8
0005D9043AD5487E
1005D90864FE3DE0
2005D90EB1AE33A5
0005DB0565C935DC
1005DB093DFDA6FA
2005DB0FB367F28D
0005DD06B1AE33A5
1005DD0AC78D230A
2005DD10CC832E16
3005DE19059706B5
1005DF0B314A2ECA
2005DF11C1A2FF0B
1005E10C53EE79DA
2005E212CD6B48D5
3005E41A67047027
3005E61B6F541275
1005EA0D74832022
1005ED0EC3956A01
3005F21C9547581B
3005F41D7AA5E00C
1005F50FB1AE33A5
3005F71E7EB7A884
1005F81053D05C6D
1005FD11F00F93E5
1005FF12F7B4E7DA
3005FF1F1ABEB320
300601001CB4A3D6
10060413B1AE33A5
30060401A9C152AE
10060F1463AE3D15
30061602F7B4E7DA
10061D15F7B4E7DA
1006211625D29C14
3006210370226865
10062317BA9096A1
10062518FED71E4B
3006260472ADF457
10062919FAAA7A6C
10062B1AD6FCE87C
10062D1B7BBA9CF4
1006301C4BACE793
30063105F00F93E5
1006331D479B1F1B
3006330693CE77A3
300635077ACBDA36
1006371ECF767228
30063708F9B71252
10063B1FAB096371
100641007EFEB1D8
30064509B04C1964
3006480ACA1F280B
10065201EC0A552D
20065413F7B4E7DA
1006550229804D74
2006571453D05C6D
20065A15C1A2FF0B
30065A0B73FE1424
20065C16C3956A01
20065D17C51BA687
20065F18C7A73279
10066003C5875810
3006600C103D4B9C
20066219712B3EBB
3006640D65FC4D13
2006661ACD6B48D5
1006670451E8AEE0
10066E05D65C3B1D
30066F0E2D43902B
10067306D168DD1E
3006750F2A4EEF78
10067A074AC559BE
30067A104047EE4C
30067C117055A3AD
300680125C5BB198
100681089B1655C3
1006830972ADF457
30068313D712C742
1006880AF7B4E7DA
30068B147D22091C
10068D0BC3956A01
30068F15F00F93E5
300696167ACBDA36
1006990CFC60C14D
10069C0D19A63584
1006A10E4C3F76D7
3006A1175D77DADA
1006A70F449A22E2
1006AC10C80519AC
3006AC18D712C742
1006B211F81EEDD7
1006B612A378989A
3006B719CD3CE86E
1006B81300EAF2B9
1006BC1426AA6052
1006CD15F0987783
3006CD1ACEC324F4
1006D016973BFB37
3006D01BFC29B0C6
1006D1174417E8E0
3006D11C80640DF1
3006D51D38C04395
2006D81BF7B4E7DA
2006DB1CCD6B48D5
2006DD1DC7A73279
3006DE1E3D1D6A37
1006E018F69CAAF1
2006E01E9D3C095D
3006E01F2C48872A
1006E2195926DBDD
2006E31F2DBFC4A6
1006E51A55190D05
2006E500ED3CCFBC
2006E601CFE1ED6E
1006E71BD3427477
3006E7008C2FB416
2006EA028B635788
2006EC038889240C
3006EC0163AE3D15
2006EE049A98AC7E
2006EF05253F938C
1006F01C41151715
2006F10645F25741
2006F3074C3B1155
3006F4029F7758C7
2006F50802241074
2006F70970C1DF79
2006F90AB8776973
3006FA030707FCAE
1006FB1D5DA8FA1A
2006FB0B2C1612A3
2006FD0C7A160933
3006FD048A4DA0CF
3007000514F487DD
2007030DA4E15D52
1007041E489B8D69
2007050E21AF959A
2007070F62A42A16
30070806863FD1F7
20070910CEB07977
20070B11FD1D0E51
30070B077ADED2BA
30070C0874DA9F4C
20070D1204C26246
20070E13DA78C341
30070E09152B1803
2007111460DDD6D9
2007131541F16661
3007130AE15DF5E7
1007141F57A498F7
20071516AFC408FF
3007150BD180153F
3007170C3F52B7DD
1007190087B24E58
2007191763AE3D15
3007190D5BE69AE2
20071B18F7758F6B
20071D19A1C6A4BB
30071E0E7564A0AC
2007211ACD6B48D5
10072201C51BA687
3007220FF7758F6B
1007250274832022
30072710F1E1840D
30072F11B1CE7FD3
10073003F7B4E7DA
30073112558E75B9
10073404893DA3EE
10073805F3932B39
10073A0670616381
10073C0747F0D33D
30073F1357DDC1AD
10074208CC2B3068
10074409A1E19163
1007460A960EC869
300746146B7FF50B
1007470B3830F131
10074B0CAD8A0A23
30074B15019060A0
10074C0DA60393CF
30074D16125BF9DB
2007501B74832022
1007510E45A18749
30075117AC0A6977
2007521C144426EF
1007530FC485DC73
2007541D50C3CB2C
10075510C462C167
2007571E43753560
20075A1FCD920374
20075B00491E7737
10075D11C56B56DA
20075D01C97E53A6
20075E02B20311EC
30075E18C583D358
20076003EE1BCBFB
20076104942B0DD5
10076212A4B89325
20076305CDC0271C
2007640654253AB4
30076519297CC8BC
1007661340F7CA9D
200766071CA44D53
200768081235B958
20076909A0EA6F3E
10076A141A11AC17
20076A0A10AF7CD2
20076B0BFEC84676
20076D0CED493372
10076E155CB4F583
20076E0DFAC63518
1007701612AC3B42
2007700E16438830
3007721A2F40DF18
2007730F15CA6375
3007731BD300D4FE
20077410025CF093
20077611DB9A14D1
1007771763AE3D15
20077912DFABDD49
10077A18260101E6
10077C19FBB762E1
30077C1C1383C9E8
10077E1A91FA5721
20077E13F63B8CE0
200780141E1A05C3
20078215712B3EBB
3007831DF7B4E7DA
1007841BA1C6A4BB
20078516CD6B48D5
1007861CD94EC1A9
3007861ECD6B48D5
10078B1D3D0F8A31
30078B1FC1A2FF0B
30078D00BA2F208D
1007911E43C47DA0
300794016146F7DA
1007981F45B6E896
10079A00F34CBD50
10079B01F59C0944
30079C02DCD36B9D
1007A2024CED6AD9
3007A603507214CD
3007AB047ACBDA36
1007AD035A6A6C7F
3007AD055D77DADA
1007B2048950BFF8
1007B50569A691B6
3007B606D2D0F3CC
1007BA0605E5C92E
3007BB07CE2B7193
1007BC07AE5AD44B
3007C10866DE0016
1007C308C51BA687
1007C409F7B4E7DA
1007C70A53D05C6D
1007CA0B97C371C5
1007CC0C5A62B3A7
3007CC0962D0313E
1007CE0DE227951E
3007CE0AF693D2FF
1007D00E86EB6212
1007D20FA06967DC
3007D30BD14EB0E6
1007DF1098C413E7
3007E20CDE36E210
1007E511D84666AF
1007E812A0FE1DB2
1007EC135422C56F
3007EC0DC7A73279
3007F40E5EDAA91D
2007F617F7B4E7DA
1007F7144A8229F4
2007F918C3956A01
2007FB19F4111EFF
3007FB0F70C1DF79
2008001A4E7F7923
100801159AF9EA44
2008021BD2F30560
2008041CD93BBF74
2008071D238B8BC5
20080A1ED93BBF74
10080C169CEC553A
10080F179AF9EA44
30080F107A97BE4D
2008111FCD6B48D5
100812184DDA0B5B
20081300C7A73279
2008150100FCD1E5
20081702A23F6620
30081711D0BEEE18
100819194A8229F4
2008190313EBE47E
20081B04FA6DDEB4
10081D1AE83B3215
20081D05CDE53049
20081F06E5607203
3008201299B1426F
2008210764A40CA1
200823083829E2BD
300824134711D3D0
200826099173CCE5
2008280A8BAFB689
10082A1BCD6B48D5
20082A0B1E57B433
20082C0C0BA05EF3
30082C148FDB639B
10082D1C712B3EBB
20082E0D5AB2A8D2
30082E152FF436AF
1008301D722F0DF0
2008300E11E91907
30083016DC8737E2
2008320F58C03DDC
1008331EC6D5632D
200834108DA7A7B0
1008351FF82199B3
200836114B55B0AF
200838122EC1CDAA
100839005461A3CD
10083B011C057183
30083B17712B3EBB
20083D13F00F93E5
10083F02C5897DC5
20083F147ACBDA36
30084118C51BA687
2008421553D05C6D
200844161E4D1AE4
10084603618393DD
200846179B1B532C
20084818EBB3D991
30084819F00F93E5
20084A198E55C790
10084B043EDF48CD
20084C1A0816095A
20084D1B0A65554E
30084E1ADE36E210
20084F1CEFC33102
10085005E4EE8AA7
2008511D9A12BDB9
2008541E9987E7B7
10085506E29F3EB3
2008561FEC275656
20085700E6633FFA
20085901E87C2249
10085B07B80C7C1F
20085B0258412FDD
20085D030F77A012
30085E1B63AE3D15
20085F04826A4A96
1008600893C26CEA
10086109AF7F821A
3008611C737A8AAF
200862051670F55B
20086406561A7BD3
1008660A56975967
2008660770BBF3E2
200867085A2C444B
20086909070831F4
20086B0A9987E7B7
10086C0B7705EEDD
20086D0BE8DBB61B
20086F0CE1366226
2008710D933F2DA3
1008720C7EAB42D2
2008730EFCF2EF91
3008731D74832022
2008750F8FE74C3C
3008771ECD6B48D5
1008780DC14157CF
20087910FCF2EF91
20087A111670F55B
1008810EF560D5A8
3008811F712B3EBB
1008830FC2C79455
30088300F00F93E5
10088510B1AE33A5
20088512C1A2FF0B
10088811737A8AAF
20088913CD6B48D5
30088A01B1AE33A5
10088E12B1AE33A5
30088E027ACBDA36
3008950374832022
30089A04C3956A01
10089B1353D05C6D
30089D057ACBDA36
1008A514C7A73279
1008A7156ECF7483
3008A906D14EB0E6
1008AB16EDE365E0
3008AB07C51BA687
1008AF17D93A24BD
3008B008C3956A01
1008B118C4F8A258
3008B409C51BA687
1008B5195F7D6A0E
1008B81AEBDEC0DE
3008BB0A53D05C6D
1008BE1BD8318F4A
1008C21C7A44BCB0
3008C20BDE36E210
3008C70CC7A73279
1008C91D535E9E2A
1008CC1E10DAB28D
1008D01FA4E15D52
3008D10D74832022
1008D20022AEF4F4
1008D401D76E9B93
3008D50EDE36E210
1008D802EC7C0844
1008DB03FE54BA19
3008DD0F797D5CA9
3008E610EF16D706
3008E81170F70C00
1008E904D5EC58AD
3008EB1282DE425C
3008ED13AF586C40
1008EF053382F3CF
1008F3062DBEDD73
1008FB0756273EDF
2008FB14F7B4E7DA
1008FD0817C5DE9F
3008FD14AF4B187D
2008FE15C1A2FF0B
1009000981BFB0E3
20090016F00F93E5
2009021763AE3D15
1009030A0C1F455D
2009051863AE3D15
20090619CD6B48D5
2009091ACD6B48D5
10090B0BA8264FF9
30090D1580BFA602
1009110CBB90A793
3009181632620AD9
10091D0D50D45032
10091E0E51DCE5A5
3009231762EDAD12
1009240FA6833AE2
300926185EDBE49A
10092B108B635788
10092D112C6DAF79
30092F190EC10548
10093312E666FB44
30093C1A63AE3D15
10093D139D3C095D
10094114B1AE33A5
10094515F00F93E5
3009481BC1A2FF0B
10094A16CD6B48D5
30094D1C737A8AAF
3009571DF756D54F
30095D1E23D0FF33
3009611FF5646A59
1009641774832022
100966181E1A05C3
3009670026C3A523
10096819145620F3
10096B1AAB1F033F
30096C01F8DD11D5
10096E1B08FCDA77
1009701CBAFCE3E7
30097002C7A73279
3009710363AE3D15
1009731DCAC93181
3009740474832022
30097805DE36E210
30097906F00F93E5
20097B1BF7B4E7DA
10097E1EBAFCE3E7
20097E1C63AE3D15
1009801F08FCDA77
2009801D9F7758C7
2009821EEFEF1917
2009831FA917F442
20098500B1AE33A5
20098801F7B4E7DA
20098A020EB4FEF3
10098B00AB1F033F
20098D03737A8AAF
20098F04012CB423
10099001358588E2
100996021EF5D94B
20099705A4ECAA09
200999063DB25F5E
10099A0315CA6375
20099A07F7ABAB29
10099C04E4A23048
20099D080B191E0B
2009A0099340543C
1009A1052EE59EFE
2009A20A07172A48
1009A506E88E2288
2009A50B9340543C
1009A7074682E47E
2009A70C048B9E56
1009AA08F85A7022
2009AB0D11F84D5E
2009AD0EF5646A59
1009AE09368E1918
2009AF0FF00F93E5
2009B110DE36E210
1009B20A025CF093
2009B411CD6B48D5
1009B60B53D05C6D
1009B90C63AE3D15
1009BF0DC929755F
1009C20E6EA04FF2
1009C80FC290B7BE
1009D010C69E8696
1009D41170EF9BE6
1009D71240EB1EA4
1009E013775E1FCD
1009E2142CD2DF30
1009E6150C201B7B
1009EA162BCA49BD
1009EC17B5BF800D
1009FA1889455629
100A0019407BC65E
100A031AED84A51C
100A0B1BC51BA687
100A0F1CC3956A01
100A111DF81EEDD7
100A1A1EDE36E210
100A1C1F60622120
100A1E00646FEFF8
100A2601B1AE33A5
200A2612F7B4E7DA
100A2802737A8AAF
200A2913C1A2FF0B
200A2B14603E6267
100A2D03FB689DC7
200A2E15B05941B9
200A301640943425
100A3104FCEAE0AD
200A3417CD6B48D5
100A3505AE8D4584
200A3718DE36E210
200A3A197ACBDA36
200A3B1AC51BA687
100A3E06F5646A59
200A431B4141E743
200A451CF0CA26F3
200A471DF31972E7
100A4A07F756D54F
200A4B1E47461AB1
100A4C08A758A323
200A4D1F80F6A101
100A4F093214E974
200A4F00A95F026D
200A510197865098
200A530286BAB75D
100A550AC929755F
200A55034141E743
100A570B6EA04FF2
100A5C0CCAE05A0C
200A5F04C3956A01
200A6005737A8AAF
200A6306C1A2FF0B
200A650763AE3D15
100A670DC1A2FF0B
200A6808CD6B48D5
100A6A0E6146F7DA
200A6A09F00F93E5
100A6C0F40943425
200A6C0A559ACEAD
200A6D0B56A36420
100A6E10678FB1EE
200A700C93CE77A3
200A740DCD6B48D5
100A7611F7B4E7DA
200A760EDE36E210
100A791272ADF457
200A790FF00F93E5
100A7D13C7A73279
200A7E10B1AE33A5
200A8011B5F37E7F
100A8214C51BA687
100A8C15F7B4E7DA
100A9616CD6B48D5
100A9917712B3EBB
100A9E187126787D
100AA119CB1736A3
100AA31AEDBB81B3
100AA81B3349C134
100AAA1CDF1D196A
100AAC1DDCCDCD76
100AB31E615A2AE3
100ABC1FDE36E210
100ABE000FC99ABB
100AC0015EDBE49A
100AC302EF16D706
100AC603B6FDC035
100AD70473FA51EB
100AE0056221A016
100AE7067B9FA5E0
100AEA074906648D
100AEE08FEF4B7AE
100AF209C929755F
200BC212B775C165
200BC4139FFA7FAB
200BC514DE5BDFEB
200BC91553D05C6D
200BCB16EFC1A869
200BCC177A688F77
200BD01863AE3D15
200BD119F00F93E5
200BD41AF00F93E5
200BD61B35F0A06B
200BD81C2BA82935
200BDA1DAB49B95D
200BDC1E74832022
200BE11F7ACBDA36
200BE200C3956A01
200BE301F7B4E7DA
200BE502FED71E4B
FFFFFFFFFFFFFFFF
