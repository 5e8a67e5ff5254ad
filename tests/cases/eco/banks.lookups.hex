0005D60031230818
1005D60031230818
2005D70031230818
3005D70031230818
0005D80130A50658
1005D80130A50658
0005D90237A00E20
1005D90237A00E20
2005D90130A50658
3005D90130A50658
0005DA0340604990
1005DA0340604990
2005DA0237A00E20
3005DA0237A00E20
0005DB0437A00E20
1005DB0437A00E20
2005DB0340604990
3005DB0340604990
0005DC052A9B88D8
1005DC052A9B88D8
2005DC0437A00E20
3005DC0437A00E20
0005DD0628488400
1005DD0628488400
2005DD052A9B88D8
3005DD052A9B88D8
0005DE0794C5CC10
1005DE0794C5CC10
2005DE0628488400
3005DE0628488400
0005DF0810ADCF00
1005DF0810ADCF00
2005DF0794C5CC10
3005DF0794C5CC10
0005E0090A27C878
1005E0090A27C878
2005E00810ADCF00
3005E00810ADCF00
0005E10A94C5CC10
1005E10A94C5CC10
2005E1090A27C878
3005E1090A27C878
2005E20A94C5CC10
3005E20A94C5CC10
0005E30B2A9B88D8
1005E30B2A9B88D8
0005E40C45E6CB90
1005E40C45E6CB90
2005E40B2A9B88D8
3005E40B2A9B88D8
0005E50DF13C0D20
1005E50DF13C0D20
2005E50C45E6CB90
3005E50C45E6CB90
0005E60E10ADCF00
1005E60E10ADCF00
2005E60DF13C0D20
3005E60DF13C0D20
0005E70F40604990
1005E70F40604990
2005E70E10ADCF00
3005E70E10ADCF00
0005E810D1874DC0
1005E810D1874DC0
2005E80F40604990
3005E80F40604990
0005E9112A9B88D8
1005E9112A9B88D8
2005E910D1874DC0
3005E910D1874DC0
0005EA1231230818
1005EA1231230818
2005EA112A9B88D8
3005EA112A9B88D8
2005EB1231230818
3005EB1231230818
0005EC1337A00E20
1005EC1337A00E20
0005ED1431230818
1005ED1431230818
2005ED1337A00E20
3005ED1337A00E20
0005EE1537A00E20
1005EE1537A00E20
2005EE1431230818
3005EE1431230818
0005EF169FFE0288
1005EF169FFE0288
2005EF1537A00E20
3005EF1537A00E20
0005F017B9824028
1005F017B9824028
2005F0169FFE0288
3005F0169FFE0288
0005F118B9824028
1005F118B9824028
2005F117B9824028
3005F117B9824028
0005F21994C5CC10
1005F21994C5CC10
2005F218B9824028
3005F218B9824028
0005F31A28488400
1005F31A28488400
2005F31994C5CC10
3005F31994C5CC10
0005F41B31230818
1005F41B31230818
2005F41A28488400
3005F41A28488400
0005F51C30A50658
1005F51C30A50658
2005F51B31230818
3005F51B31230818
2005F61C30A50658
3005F61C30A50658
0005F71D94C5CC10
1005F71D94C5CC10
0005F81EE43F87D8
1005F81EE43F87D8
2005F81D94C5CC10
3005F81D94C5CC10
0005F91F40604990
1005F91F40604990
2005F91EE43F87D8
3005F91EE43F87D8
0005FA005AF1CB10
1005FA005AF1CB10
2005FA1F40604990
3005FA1F40604990
0005FB010A27C878
1005FB010A27C878
2005FB005AF1CB10
3005FB005AF1CB10
0005FC0240604990
1005FC0240604990
2005FC010A27C878
3005FC010A27C878
0005FD0328488400
1005FD0328488400
2005FD0240604990
3005FD0240604990
0005FE0465DC8B30
1005FE0465DC8B30
2005FE0328488400
3005FE0328488400
0005FF0540604990
1005FF0540604990
2005FF0465DC8B30
3005FF0465DC8B30
00060006F7110558
10060006F7110558
2006000540604990
3006000540604990
20060106F7110558
30060106F7110558
000602079FFE0288
100602079FFE0288
200603079FFE0288
300603079FFE0288
00060508F13C0D20
10060508F13C0D20
20060608F13C0D20
30060608F13C0D20
0006070945E541E8
1006070945E541E8
0006080A867C4A90
1006080A867C4A90
2006080945E541E8
3006080945E541E8
0006090B867C4A90
1006090B867C4A90
2006090A867C4A90
3006090A867C4A90
00060A0CD1874DC0
10060A0CD1874DC0
20060A0B867C4A90
30060A0B867C4A90
00060B0D30A50658
10060B0D30A50658
20060B0CD1874DC0
30060B0CD1874DC0
00060C0E10ADCF00
10060C0E10ADCF00
20060C0D30A50658
30060C0D30A50658
00060D0F2A9B88D8
10060D0F2A9B88D8
20060D0E10ADCF00
30060D0E10ADCF00
00060E107FD142E8
10060E107FD142E8
20060E0F2A9B88D8
30060E0F2A9B88D8
20060F107FD142E8
30060F107FD142E8
00061011EA068FA0
10061011EA068FA0
000611122A9B88D8
100611122A9B88D8
20061111EA068FA0
30061111EA068FA0
0006121345E541E8
1006121345E541E8
200612122A9B88D8
300612122A9B88D8
000613147FD142E8
100613147FD142E8
2006131345E541E8
3006131345E541E8
0006141545E541E8
1006141545E541E8
200614147FD142E8
300614147FD142E8
000615169FFE0288
100615169FFE0288
2006151545E541E8
3006151545E541E8
000616172A9B88D8
100616172A9B88D8
200616169FFE0288
300616169FFE0288
00061718B9824028
10061718B9824028
200617172A9B88D8
300617172A9B88D8
20061818B9824028
30061818B9824028
000619192A9B88D8
100619192A9B88D8
00061A1A2A9B88D8
10061A1A2A9B88D8
20061A192A9B88D8
30061A192A9B88D8
00061B1B7FD142E8
10061B1B7FD142E8
20061B1A2A9B88D8
30061B1A2A9B88D8
00061C1C45E6CB90
10061C1C45E6CB90
00061D1D37A00E20
10061D1D37A00E20
20061D1B7FD142E8
30061D1B7FD142E8
00061E1E45E541E8
10061E1E45E541E8
30061E1C45E6CB90
10061F1F0A27C878
20061F1C45E6CB90
1006200040604990
2006211D37A00E20
3006211D37A00E20
0006221F0A27C878
3006221E45E541E8
10062301867C4A90
1006240228488400
2006241E45E541E8
0006250040604990
2006251F0A27C878
3006251F0A27C878
2006260040604990
3006260040604990
1006270337A00E20
100628049B7EC468
00062901867C4A90
30062901867C4A90
00062A0228488400
10062A057FD142E8
20062A01867C4A90
30062A0228488400
00062B0337A00E20
10062B067FD142E8
20062B0228488400
30062B0337A00E20
00062C049B7EC468
10062C079FFE0288
20062C0337A00E20
00062D057FD142E8
20062D049B7EC468
30062D049B7EC468
00062E067FD142E8
20062E057FD142E8
30062E057FD142E8
10062F0894C5CC10
1006300940604990
200631067FD142E8
300631067FD142E8
300632079FFE0288
1006330AF13C0D20
200633079FFE0288
000634079FFE0288
1006340B2A9B88D8
2006350894C5CC10
3006350894C5CC10
2006360940604990
3006360940604990
1006370CF13C0D20
0006380894C5CC10
1006380D37A00E20
2006390AF13C0D20
3006390AF13C0D20
00063A0940604990
30063A0B2A9B88D8
10063B0E2A9B88D8
10063C0F5AF1CB10
20063C0B2A9B88D8
20063D0CF13C0D20
30063D0CF13C0D20
00063E0AF13C0D20
10063F1010ADCF00
100640115AF1CB10
3006400D37A00E20
0006410B2A9B88D8
2006410D37A00E20
2006420E2A9B88D8
0006430CF13C0D20
10064312379E8858
3006430E2A9B88D8
0006440D37A00E20
1006441328488400
3006440F5AF1CB10
0006450E2A9B88D8
2006450F5AF1CB10
0006470F5AF1CB10
1006471494C5CC10
3006471010ADCF00
1006481594C5CC10
2006481010ADCF00
300648115AF1CB10
200649115AF1CB10
30064912379E8858
00064A1010ADCF00
20064A12379E8858
30064A1328488400
10064B16F7110558
10064C170A27C878
00064D115AF1CB10
00064E12379E8858
20064E1328488400
00064F1328488400
10064F182A9B88D8
20064F1494C5CC10
0006501494C5CC10
100650199FFE0288
1006511A379E8858
2006521594C5CC10
1006531B40604990
20065316F7110558
1006541CF13C0D20
200654170A27C878
3006541494C5CC10
200655182A9B88D8
3006551594C5CC10
30065616F7110558
0006571594C5CC10
1006571DEA068FA0
200657199FFE0288
00065816F7110558
1006581E9FFE0288
2006581A379E8858
000659170A27C878
300659170A27C878
00065A182A9B88D8
30065A182A9B88D8
10065B1F0A27C878
20065B1B40604990
10065C00867C4A90
20065C1CF13C0D20
30065C199FFE0288
00065D199FFE0288
30065D1A379E8858
00065E1A379E8858
20065E1DEA068FA0
30065E1B40604990
10065F01F7110558
20065F1E9FFE0288
30065F1CF13C0D20
0006601B40604990
100660020A27C878
3006601DEA068FA0
0006611CF13C0D20
0006621DEA068FA0
3006621E9FFE0288
0006631E9FFE0288
100663039B7EC468
3006631F0A27C878
10066404EA068FA0
100665057FD142E8
2006651F0A27C878
1006660645E541E8
20066600867C4A90
0006671F0A27C878
1006670745E541E8
00066800867C4A90
100668082A9B88D8
20066801F7110558
30066800867C4A90
1006690940604990
200669020A27C878
20066A039B7EC468
30066A01F7110558
10066B0A65DC8B30
20066B04EA068FA0
30066B020A27C878
10066C0B9FFE0288
20066C057FD142E8
00066D01F7110558
20066D0645E541E8
00066E020A27C878
10066E0C2A9B88D8
20066E0745E541E8
30066E039B7EC468
00066F039B7EC468
20066F082A9B88D8
30066F04EA068FA0
2006700940604990
2006710A65DC8B30
300671057FD142E8
1006720D45E541E8
3006720645E541E8
1006730ED1874DC0
3006730745E541E8
300674082A9B88D8
00067504EA068FA0
1006750F867C4A90
2006750B9FFE0288
3006750940604990
100676109FFE0288
2006760C2A9B88D8
3006770A65DC8B30
000679057FD142E8
2006790D45E541E8
00067A0645E541E8
00067B0745E541E8
10067B1145E541E8
20067B0ED1874DC0
30067B0B9FFE0288
00067C082A9B88D8
10067C12F13C0D20
20067C0F867C4A90
30067C0C2A9B88D8
00067D0940604990
10067D1365DC8B30
20067D109FFE0288
00067E0A65DC8B30
10067E14379E8858
30067E0D45E541E8
30067F0ED1874DC0
3006800F867C4A90
0006820B9FFE0288
100682159FFE0288
2006821145E541E8
0006830C2A9B88D8
20068312F13C0D20
300683109FFE0288
0006840D45E541E8
0006850ED1874DC0
1006851610ADCF00
3006851145E541E8
100686179B7EC468
2006861365DC8B30
20068714379E8858
30068712F13C0D20
0006880F867C4A90
200688159FFE0288
3006881365DC8B30
1006891865DC8B30
2006891610ADCF00
10068A19EA068FA0
20068A179B7EC468
30068B14379E8858
00068C109FFE0288
10068C1A28488400
20068D18867C4A90
10068E1B9B7EC468
20068E199FFE0288
10068F1C10ADCF00
30068F159FFE0288
0006901145E541E8
1006901DB9824028
2006921A45E6CB90
3006921610ADCF00
1006931E379E8858
300693179B7EC468
00069412F13C0D20
1006941FD1874DC0
1006950031230818
30069718379E8858
0006981365DC8B30
30069819F7110558
10069A01E43F87D8
10069B02F13C0D20
20069B1B31230818
30069B1AD1874DC0
00069C14379E8858
20069C1C45E541E8
20069D1D379E8858
30069E1B379E8858
30069F1C30A50658
0006A0159FFE0288
1006A0032A9B88D8
1006A1049B7EC468
2006A11E7FD142E8
1006A2050A27C878
2006A21F40604990
3006A31D65DC8B30
0006A41610ADCF00
2006A50010ADCF00
1006A60694C5CC10
3006A71E7FD142E8
0006A8179B7EC468
2006A80145E541E8
1006A9075AF1CB10
2006A90265DC8B30
3006AB1F7FD142E8
0006AC18D1874DC0
1006AD08379E8858
3006AE007FD142E8
2006AF0331230818
3006AF012A9B88D8
0006B0199B7EC468
1006B1097FD142E8
3006B30294C5CC10
0006B41A30A50658
1006B50A37A00E20
2006B50440604990
2006B60594C5CC10
3006B70328488400
0006B81B30A50658
2006B8067FD142E8
1006B90B30A50658
2006B907E43F87D8
2006BA0828488400
2006BB0910ADCF00
3006BB0445E541E8
0006BC1CF13C0D20
2006BC0A45E6CB90
1006BD0CEA068FA0
0006BE1D0A27C878
2006BE0BD1874DC0
3006BF055AF1CB10
0006C01E7FD142E8
1006C10D31230818
2006C10C28488400
0006C21F28488400
2006C20D10ADCF00
2006C30EEA068FA0
3006C30631230818
0006C40031230818
1006C50E31230818
2006C60F45E541E8
3006C7070A27C878
0006C8019FFE0288
1006C90FD1874DC0
2006CA1065DC8B30
3006CB0830A50658
0006CC02F13C0D20
0006CD035AF1CB10
1006CD1040604990
2006CE110A27C878
2006CF12867C4A90
3006CF0928488400
0006D00465DC8B30
1006D11140604990
3006D30A31230818
0006D4050A27C878
2006D41340604990
1006D51210ADCF00
2006D614379E8858
3006D70B379E8858
0006D80631230818
1006D91394C5CC10
2006DA159FFE0288
3006DB0C379E8858
0006DC07B9824028
1006DD14F13C0D20
2006DE162A9B88D8
3006DF0D2A9B88D8
0006E008F7110558
1006E115EA068FA0
2006E2179FFE0288
3006E30ED1874DC0
0006E409F7110558
2006E4189FFE0288
1006E51645E6CB90
3006E70FEA068FA0
0006E80AF7110558
1006E917F7110558
1006EA18867C4A90
3006EA10F7110558
3006EB117FD142E8
0006EC0BB9824028
0006ED0CF13C0D20
1006ED190A27C878
2006EE1945E541E8
2006EF1A28488400
3006EF12E43F87D8
0006F00D379E8858
2006F01B94C5CC10
1006F11A28488400
2006F21C45E541E8
3006F213379E8858
3006F314F7110558
0006F40E867C4A90
1006F51BEA068FA0
2006F61DF13C0D20
3006F71594C5CC10
0006F80F7FD142E8
1006F91C9FFE0288
2006FA1E10ADCF00
3006FB165AF1CB10
0006FC1037A00E20
1006FD1DF13C0D20
2006FD1F37A00E20
2006FE002A9B88D8
3006FF1710ADCF00
000700117FD142E8
1007011E30A50658
2007020145E541E8
20070302E43F87D8
30070318F7110558
0007041245E541E8
1007051F867C4A90
20070603867C4A90
3007071928488400
00070813379E8858
100709007FD142E8
20070A0465DC8B30
10070B0145E541E8
30070B1A40604990
00070C140A27C878
10070D0237A00E20
20070E059FFE0288
30070F1B45E541E8
0007101531230818
1007100328488400
3007101C31230818
100711040A27C878
2007120640604990
3007131D31230818
0007141628488400
1007150531230818
20071607EA068FA0
3007171E9B7EC468
00071817379E8858
1007190665DC8B30
20071A08867C4A90
30071B1F37A00E20
00071C18379E8858
10071D07F7110558
20071D09EA068FA0
20071E0A40604990
30071F00E43F87D8
0007201937A00E20
100721087FD142E8
2007220BB9824028
30072301F13C0D20
0007241AB9824028
1007250937A00E20
2007260C31230818
30072702867C4A90
0007281B37A00E20
1007290AEA068FA0
20072A0DE43F87D8
30072B035AF1CB10
00072C1CE43F87D8
10072D0B45E6CB90
20072E0E30A50658
30072F040A27C878
0007301D9B7EC468
1007300C40604990
0007311E31230818
1007310DB9824028
300731055AF1CB10
2007320FB9824028
30073306B9824028
0007341F9FFE0288
1007350E40604990
20073610B9824028
3007370765DC8B30
0007380037A00E20
1007390F37A00E20
20073A11B9824028
00073B01E43F87D8
30073B089B7EC468
00073C0245E541E8
10073D1010ADCF00
20073E12E43F87D8
10073F1110ADCF00
30073F0928488400
0007400345E541E8
1007411245E541E8
200742139FFE0288
3007430A2A9B88D8
0007440445E541E8
1007451394C5CC10
20074614E43F87D8
000747059FFE0288
3007470B30A50658
00074806F13C0D20
1007491465DC8B30
20074A15867C4A90
30074B0C2A9B88D8
00074C075AF1CB10
10074C1530A50658
10074D16379E8858
20074E165AF1CB10
30074F0D2A9B88D8
0007500810ADCF00
100751179B7EC468
20075217B9824028
3007530E45E541E8
0007540994C5CC10
1007551845E6CB90
0007560A10ADCF00
200756189FFE0288
3007570F5AF1CB10
0007580B37A00E20
100759190A27C878
20075A19F13C0D20
30075B1010ADCF00
00075C0C867C4A90
10075D1A65DC8B30
20075E1A45E6CB90
30075F1140604990
0007600D9B7EC468
1007611B45E541E8
2007621B65DC8B30
300762129B7EC468
30076313D1874DC0
0007640E28488400
1007651C94C5CC10
2007661C7FD142E8
3007671440604990
0007680FE43F87D8
1007691D0A27C878
20076A1D5AF1CB10
30076B150A27C878
00076C10D1874DC0
10076C1E40604990
10076D1F9B7EC468
20076E1EF13C0D20
30076F167FD142E8
00077011B9824028
2007701FD1874DC0
1007710030A50658
2007720010ADCF00
1007730131230818
30077317379E8858
0007741294C5CC10
10077502867C4A90
20077601D1874DC0
3007771837A00E20
00077813F13C0D20
20077802D1874DC0
1007790394C5CC10
20077A0345E541E8
30077B190A27C878
00077C1437A00E20
10077D0445E541E8
20077E0428488400
30077F1AD1874DC0
00078015B9824028
1007810537A00E20
2007820545E541E8
3007831BD1874DC0
0007841637A00E20
3007841C7FD142E8
1007850610ADCF00
2007860645E6CB90
3007871D40604990
00078817F7110558
100789075AF1CB10
20078A072A9B88D8
30078B1E94C5CC10
00078C18D1874DC0
10078D0840604990
20078E08379E8858
30078F1F45E541E8
0007901994C5CC10
10079109867C4A90
20079209D1874DC0
1007930A379E8858
30079300F7110558
0007941A94C5CC10
1007950B40604990
2007960AE43F87D8
30079701F13C0D20
0007981B0A27C878
1007990CB9824028
00079A1CF7110558
20079A0BF13C0D20
30079B0237A00E20
00079C1D45E541E8
10079D0D9B7EC468
20079E0C5AF1CB10
30079F0330A50658
0007A01E9FFE0288
1007A10E5AF1CB10
2007A20D9B7EC468
3007A30440604990
0007A41F30A50658
1007A50FF13C0D20
2007A60EB9824028
3007A7057FD142E8
0007A8007FD142E8
1007A91037A00E20
2007A90F28488400
2007AA1010ADCF00
3007AB069FFE0288
0007AC01E43F87D8
0007AD0245E6CB90
1007AD1145E6CB90
2007AE1145E541E8
3007AF0740604990
0007B00394C5CC10
1007B1127FD142E8
2007B212379E8858
3007B3089B7EC468
0007B40445E6CB90
1007B513867C4A90
2007B613B9824028
1007B714867C4A90
3007B70931230818
0007B80530A50658
3007B80A2A9B88D8
1007B9159FFE0288
1007BA169FFE0288
2007BA14E43F87D8
3007BB0BE43F87D8
0007BC060A27C878
1007BD177FD142E8
2007BE1531230818
3007BF0CF13C0D20
0007C007F7110558
1007C118F13C0D20
2007C216F13C0D20
2007C31794C5CC10
3007C30DF13C0D20
0007C408F13C0D20
1007C51910ADCF00
2007C618F7110558
3007C70EE43F87D8
0007C8092A9B88D8
1007C91A94C5CC10
2007CA1930A50658
3007CB0F867C4A90
0007CC0A37A00E20
1007CD1B28488400
2007CE1A867C4A90
3007CF1040604990
0007D00B7FD142E8
1007D11CB9824028
2007D21B867C4A90
0007D30C28488400
3007D3115AF1CB10
0007D40D5AF1CB10
1007D51D45E6CB90
2007D61CF7110558
3007D71230A50658
0007D80E37A00E20
1007D91E94C5CC10
2007DA1D28488400
3007DB13D1874DC0
0007DC0F94C5CC10
1007DD1F37A00E20
2007DE1E10ADCF00
3007DF1428488400
0007E010379E8858
1007E1009B7EC468
2007E21FEA068FA0
3007E3155AF1CB10
0007E4119FFE0288
1007E501F7110558
2007E6007FD142E8
3007E71610ADCF00
0007E8120A27C878
1007E90228488400
2007EA0194C5CC10
3007EB172A9B88D8
0007EC13867C4A90
1007ED035AF1CB10
0007EE14F7110558
2007EE0265DC8B30
3007EE182A9B88D8
3007EF1931230818
0007F01528488400
1007F10430A50658
2007F10337A00E20
2007F204D1874DC0
3007F31A37A00E20
0007F416EA068FA0
1007F50528488400
2007F605379E8858
2007F7065AF1CB10
3007F71B379E8858
0007F8170A27C878
1007F9069FFE0288
1007FA079B7EC468
2007FA0710ADCF00
3007FB1CEA068FA0
0007FC18379E8858
1007FD0828488400
2007FE0865DC8B30
0007FF197FD142E8
3007FF1DF7110558
0008001A30A50658
0008011B28488400
100801095AF1CB10
20080209EA068FA0
1008030A9B7EC468
3008031E2A9B88D8
0008041CF7110558
1008050B0A27C878
2008060A0A27C878
3008071FEA068FA0
0008081D10ADCF00
1008090C28488400
20080A0B28488400
30080B0065DC8B30
00080C1E7FD142E8
10080D0DF7110558
20080E0C7FD142E8
30080F0128488400
0008101F37A00E20
1008110E28488400
2008120D9FFE0288
30081302F7110558
0008140030A50658
1008150F45E6CB90
2008160EB9824028
30081703D1874DC0
000818012A9B88D8
1008191028488400
20081A0F867C4A90
30081B04B9824028
00081C02379E8858
10081D1137A00E20
20081E109B7EC468
30081F057FD142E8
000820035AF1CB10
100821125AF1CB10
2008221128488400
3008230665DC8B30
0008240410ADCF00
10082513F13C0D20
200826125AF1CB10
3008270731230818
000828055AF1CB10
1008291431230818
20082A13F7110558
30082B082A9B88D8
00082C060A27C878
30082C099FFE0288
10082D15EA068FA0
20082E14F7110558
30082F0A10ADCF00
00083007F7110558
1008311630A50658
2008321528488400
3008320B0A27C878
0008330828488400
3008330CEA068FA0
00083409F13C0D20
100835177FD142E8
2008351645E541E8
200836170A27C878
3008360DEA068FA0
3008370E7FD142E8
0008380AF7110558
10083918F7110558
20083A18379E8858
30083B0F28488400
00083C0B94C5CC10
00083D0CE43F87D8
10083D199FFE0288
20083E1930A50658
20083F1A2A9B88D8
30083F100A27C878
0008400D45E541E8
1008411A9FFE0288
2008421B65DC8B30
3008431130A50658
0008440EE43F87D8
1008451B10ADCF00
1008461C867C4A90
2008461C40604990
3008471245E541E8
0008480F40604990
1008491D65DC8B30
20084A1D5AF1CB10
30084B13B9824028
00084C10EA068FA0
10084D1E9B7EC468
00084E1131230818
20084E1E9B7EC468
30084F14E43F87D8
0008501240604990
1008511FF7110558
0008521337A00E20
2008521F10ADCF00
300853157FD142E8
0008541437A00E20
10085500F13C0D20
20085600E43F87D8
10085701379E8858
3008571645E541E8
00085815F7110558
1008580231230818
00085916F13C0D20
100859032A9B88D8
20085A0145E6CB90
30085B1730A50658
00085C17EA068FA0
10085D049FFE0288
20085E0240604990
30085F1840604990
0008601828488400
1008610565DC8B30
20086203F7110558
300863190A27C878
00086419867C4A90
1008650637A00E20
20086604E43F87D8
3008671A0A27C878
0008681A45E6CB90
1008690730A50658
20086A0510ADCF00
30086B1BE43F87D8
00086C1B31230818
10086D0840604990
20086E060A27C878
30086F1C31230818
0008701C867C4A90
1008710965DC8B30
1008720AF7110558
200872070A27C878
3008731D30A50658
0008741DF13C0D20
1008750B9FFE0288
0008761EE43F87D8
20087608379E8858
3008771EE43F87D8
0008781F37A00E20
1008790C37A00E20
20087A090A27C878
30087B1F5AF1CB10
00087C000A27C878
10087D0D28488400
20087E0A40604990
30087F00867C4A90
000880012A9B88D8
1008810E957A5BF6
2008820B45E541E8
3008830145E6CB90
0008840237A00E20
1008850FBDF4C80E
2008860CEA068FA0
30088702379E8858
0008880337A00E20
10088910217C35B7
20088A0D94C5CC10
30088B03B9824028
00088C04379E8858
10088D11D91ADB5B
20088E0E75697969
30088E0465DC8B30
30088F059B7EC468
000890059FFE0288
10089112ABFDAD3E
2008920F75697969
3008930665DC8B30
0008940628488400
100895133D96C479
20089610F7EFE204
300896079FFE0288
00089707D1874DC0
30089708F7110558
0008980810ADCF00
100899147AE47141
20089A11B0225CF4
30089B0928488400
00089C0928488400
10089D153632A2EA
10089E16D2BCEAAE
20089E123D96C479
00089F0A7FD142E8
10089F17CBE77DF3
30089F0A867C4A90
0008A00B379E8858
1008A018B62B54BC
1008A119C6E21F84
0008A20C2A9B88D8
2008A213603157C9
3008A30B10ADCF00
0008A40D45E6CB90
1008A41A0A293EF9
2008A614042436B1
3008A70C0A27C878
0008A80E8D0A97A5
1008A81B75697969
2008AA15603157C9
1008AB1CC6E21F84
2008AB163D96C479
3008AB0D0A27C878
0008AC0FB0225CF4
1008AC1D957A5BF6
2008AC17ABFDAD3E
1008AD1EA248A576
1008AE1F0A293EF9
2008AE1870F644D8
0008AF10B0225CF4
1008AF00957A5BF6
2008AF195EBF88EF
3008AF0E8995AE3C
0008B011C6E21F84
1008B001042436B1
1008B102957A5BF6
2008B21A2B5E0862
3008B30FCBE77DF3
0008B41297F6312D
1008B40375697969
1008B5048995AE3C
2008B51BBDF4C80E
1008B60550117A6F
3008B6108995AE3C
0008B71383439FCD
1008B7064BEE8FC1
1008B807A3A68863
2008B81C24E7100A
1008B9084BEE8FC1
3008B9114BEE8FC1
0008BA140A293EF9
1008BA0997F6312D
1008BB0ADD87E306
2008BB1D17FEC37F
1008BC0B0A293EF9
2008BC1EC16B172C
3008BC123632A2EA
0008BD15DD87E306
1008BD0CEFB6CC9D
2008BD1F4BEE8FC1
0008BE16C6E21F84
1008BE0D34441B17
0008BF174BEE8FC1
1008BF0EA3A68863
2008BF00A248A576
3008BF138995AE3C
0008C0182B5E0862
1008C00FE413182E
2008C001BDF4C80E
0008C119A248A576
1008C110042436B1
2008C102CBE77DF3
1008C21175697969
2008C20383439FCD
1008C31234441B17
3008C3140E45CB37
0008C41A217C35B7
1008C513603157C9
2008C604D91ADB5B
3008C715BDF4C80E
0008C81B83439FCD
3008C816CBE77DF3
1008C91424E7100A
3008C9170E45CB37
1008CA1583439FCD
2008CA053632A2EA
3008CA18D2BCEAAE
3008CB196A42EE38
0008CC1CCBE77DF3
1008CD16B62B54BC
1008CE17B62B54BC
2008CE064BEE8FC1
3008CE1A5EBF88EF
2008CF078995AE3C
0008D01DC16B172C
3008D01B34441B17
0008D11ED2BCEAAE
1008D118A3A68863
3008D11CF7EFE204
0008D21FBDF4C80E
1008D219ABFDAD3E
2008D2088995AE3C
3008D21D698690C7
0008D30017FEC37F
1008D31A217C35B7
2008D309F7EFE204
3008D31E2B5E0862
0008D401042436B1
1008D41B8D0A97A5
2008D40AD91ADB5B
3008D41FD2BCEAAE
0008D5022B5E0862
1008D51C91E88CD4
2008D50BD91ADB5B
0008D60370F644D8
1008D61DE413182E
2008D60C6A42EE38
3008D6002B5E0862
0008D7047AE47141
1008D71E97F6312D
2008D70DD2BCEAAE
3008D701BDF4C80E
0008D80570F644D8
1008D81F70F644D8
2008D80E6A42EE38
3008D802217C35B7
0008D90650117A6F
1008D900B0225CF4
2008D90F603157C9
3008D90383439FCD
0008DA07042436B1
2008DA1097F6312D
3008DA04217C35B7
0008DB08B62B54BC
1008DB01C6E21F84
0008DC09D91ADB5B
1008DC023D96C479
2008DC110E45CB37
3008DC0534441B17
0008DD0A7AE47141
1008DD03603157C9
2008DD1270F644D8
3008DD065EBF88EF
0008DE0B0E45CB37
1008DE045EBF88EF
3008DE073632A2EA
0008DF0C70F644D8
1008DF05F7EFE204
0008E00D217C35B7
1008E006B62B54BC
2008E01397F6312D
0008E10ED2BCEAAE
2008E1147AE47141
3008E10834441B17
0008E20F042436B1
3008E209ABFDAD3E
1008E307F7EFE204
1008E40850117A6F
2008E41524E7100A
2008E51624E7100A
3008E50A34441B17
0008E61083439FCD
2008E6173632A2EA
3008E60B2B5E0862
0008E711603157C9
1008E709217C35B7
2008E71875697969
3008E70C70F644D8
0008E81275697969
1008E80A70F644D8
2008E819BDF4C80E
3008E80DB0225CF4
0008E91383439FCD
1008E90B0A293EF9
2008E91A3D96C479
3008E90E7AE47141
0008EA14CBE77DF3
1008EA0CC6E21F84
2008EA1B042436B1
3008EA0F603157C9
0008EB15603157C9
1008EB0D50117A6F
2008EB1C698690C7
3008EB1024E7100A
0008EC16BDF4C80E
1008EC0E75697969
2008EC1D0E45CB37
3008EC11C16B172C
0008ED170E45CB37
1008ED0F5EBF88EF
3008ED12F7EFE204
0008EE1897F6312D
1008EE10B62B54BC
2008EE1E4BEE8FC1
3008EE13ABFDAD3E
0008EF19042436B1
2008EF1F83439FCD
0008F01A2B5E0862
2008F0007AE47141
1008F111F7EFE204
2008F101B62B54BC
1008F21270F644D8
2008F202217C35B7
0008F31B3D96C479
1008F313957A5BF6
2008F303EFB6CC9D
3008F3143D96C479
0008F41CB62B54BC
2008F404CBE77DF3
2008F505957A5BF6
0008F61DDD87E306
1008F6148995AE3C
2008F606217C35B7
0008F71E698690C7
2008F707C6E21F84
3008F7153632A2EA
2008F8082B5E0862
3008F8163D96C479
0008F91FABFDAD3E
3008F9174BEE8FC1
0008FA00C6E21F84
1008FA15D2BCEAAE
3008FA183D96C479
0008FB012B5E0862
1008FB1634441B17
2008FB09217C35B7
3008FB19D91ADB5B
0008FC02EFB6CC9D
2008FC0AD2BCEAAE
3008FC1A8995AE3C
0008FD03603157C9
0008FE04C16B172C
2008FE0B042436B1
3008FE1BBDF4C80E
0008FF05DD87E306
1008FF175EBF88EF
2008FF0C957A5BF6
00090006C16B172C
2009000D5EBF88EF
00090107042436B1
00090208042436B1
2009020E50117A6F
00090309B62B54BC
10090318C6E21F84
2009030F6A42EE38
0009040A042436B1
1009041983439FCD
3009041CA248A576
0009050B91E88CD4
20090510698690C7
3009051D91E88CD4
0009060CC16B172C
20090611C16B172C
0009070DABFDAD3E
20090712957A5BF6
3009071E91E88CD4
1009081A698690C7
20090813603157C9
0009090E6A42EE38
1009091BB0225CF4
200909145EBF88EF
00090A0FD91ADB5B
10090A1CC6E21F84
20090A150A293EF9
30090A1F042436B1
00090B108D0A97A5
10090B1D24E7100A
20090B162B5E0862
30090B00D2BCEAAE
00090C11DD87E306
10090C1EDD87E306
20090C17DD87E306
30090C01C16B172C
00090D1291E88CD4
20090D180A293EF9
00090E133D96C479
20090E19603157C9
00090F1483439FCD
00091015603157C9
300910028D0A97A5
1009111F83439FCD
2009111A0E45CB37
30091103BDF4C80E
2009121BD91ADB5B
30091204A3A68863
10091300C6E21F84
0009141675697969
10091401C6E21F84
00091517D91ADB5B
100915020A293EF9
300915057AE47141
00091618A248A576
10091603ABFDAD3E
2009161C5EBF88EF
00091719CBE77DF3
2009171D8995AE3C
0009181A042436B1
10091804D91ADB5B
2009181E8995AE3C
3009180697F6312D
0009191BA248A576
1009190597F6312D
2009191FB0225CF4
30091C075EBF88EF
10091D0691E88CD4
30091D08A3A68863
00091E1CC6E21F84
2009200075697969
200921018995AE3C
3009210983439FCD
100922070E45CB37
0009231DB0225CF4
2009230234441B17
20092403BDF4C80E
3009240A97F6312D
10092508BDF4C80E
3009250BA3A68863
0009261E042436B1
10092609603157C9
3009260C042436B1
0009271FC6E21F84
1009270A97F6312D
20092704B62B54BC
3009270D34441B17
1009280B8D0A97A5
3009280EC16B172C
1009290C3D96C479
3009290FC6E21F84
10092A0D0A293EF9
20092A05C6E21F84
30092A10D91ADB5B
20092B06E413182E
20092C07603157C9
30092C11698690C7
30092D128D0A97A5
10092E0E7AE47141
00092F0075697969
10092F0F957A5BF6
20092F08E413182E
30092F13CBE77DF3
200930094BEE8FC1
30093014603157C9
0009310175697969
2009310A34441B17
30093115D91ADB5B
00093202B0225CF4
10093210A3A68863
2009320B50117A6F
30093216E413182E
000933038995AE3C
100933113632A2EA
2009330CC16B172C
00093404C6E21F84
2009340DC16B172C
000935056A42EE38
00093606BDF4C80E
2009360E0A293EF9
0009370724E7100A
100938125EBF88EF
3009381770F644D8
10093913C6E21F84
2009390FBDF4C80E
00093A08217C35B7
10093A1475697969
00093B090E45CB37
10093B150A293EF9
20093B10ABFDAD3E
00093C0AD91ADB5B
10093C1691E88CD4
20093C11D91ADB5B
30093C18ABFDAD3E
00093D0BC16B172C
10093D173632A2EA
20093D12E413182E
30093D198995AE3C
00093E0CD91ADB5B
10093E18B0225CF4
20093E13042436B1
30093E1AC6E21F84
10093F19D91ADB5B
20093F146A42EE38
30093F1BC6E21F84
200940155EBF88EF
2009411691E88CD4
20094217603157C9
3009421CBDF4C80E
20094318A248A576
1009441AE413182E
0009450DA3A68863
1009451B8995AE3C
1009461C50117A6F
20094619C16B172C
1009471D3D96C479
1009481E4BEE8FC1
1009491FE413182E
3009491DCBE77DF3
00094A0E603157C9
10094A00C16B172C
30094A1E603157C9
20094B1A042436B1
30094B1F6A42EE38
20094C1B0A293EF9
30094C00BDF4C80E
00094E0F217C35B7
00094F1083439FCD
10094F0175697969
30094F01957A5BF6
3009500234441B17
300952036A42EE38
1009530297F6312D
2009531C24E7100A
30095304603157C9
10095403957A5BF6
2009541DB0225CF4
30095405B62B54BC
000955117AE47141
1009550475697969
2009551E4BEE8FC1
30095506603157C9
0009561217FEC37F
1009560517FEC37F
2009561F83439FCD
3009560750117A6F
00095713F7EFE204
000958140E45CB37
20095900042436B1
300959088D0A97A5
10095A06603157C9
20095A010E45CB37
30095A0924E7100A
10095B070A293EF9
30095B0A4BEE8FC1
00095C153D96C479
10095C08E413182E
00095D162B5E0862
10095D0970F644D8
10095E0ACBE77DF3
20095E02F7EFE204
10095F0B4BEE8FC1
20095F03EFB6CC9D
30095F0B603157C9
00096017042436B1
1009600C4BEE8FC1
2009600417FEC37F
00096118C16B172C
3009620C5EBF88EF
20096305EFB6CC9D
3009630DABFDAD3E
1009640D4BEE8FC1
00096519A248A576
1009650E17FEC37F
0009661A2B5E0862
1009660F0A293EF9
2009660691E88CD4
10096710ABFDAD3E
2009670734441B17
1009681117FEC37F
3009680E042436B1
2009690870F644D8
3009690FDD87E306
00096A1B24E7100A
20096A093632A2EA
00096B1C4BEE8FC1
00096C1D3D96C479
20096C0A91E88CD4
00096D1EB0225CF4
20096D0B957A5BF6
30096D10B0225CF4
00096E1F2B5E0862
20096E0C34441B17
00096F008D0A97A5
10096F1291E88CD4
20096F0DE413182E
000970014BEE8FC1
100970136A42EE38
2009700E34441B17
00097102DD87E306
10097114B0225CF4
300971114BEE8FC1
3009721291E88CD4
00097403D2BCEAAE
10097415B62B54BC
3009741375697969
0009750491E88CD4
2009750FBDF4C80E
30097514603157C9
00097605E413182E
1009761670F644D8
200976104BEE8FC1
30097615B0225CF4
100977172B5E0862
2009771191E88CD4
30097716D2BCEAAE
1009781824E7100A
3009781791E88CD4
00097906A248A576
300979180A293EF9
00097A074BEE8FC1
20097B1234441B17
30097B19C16B172C
00097C0875697969
00097D09C6E21F84
10097D19D2BCEAAE
20097D133D96C479
30097D1A34441B17
00097E0A2B5E0862
10097E1A603157C9
20097E14CBE77DF3
30097E1BE413182E
00097F0BB0225CF4
10097F1BA248A576
20097F1517FEC37F
30097F1CD2BCEAAE
0009800CA248A576
1009801C24E7100A
200980166A42EE38
3009801D75697969
0009810DA248A576
1009811DF7EFE204
20098117ABFDAD3E
3009811E24E7100A
0009820E91E88CD4
1009821E24E7100A
20098218BDF4C80E
3009821F603157C9
1009831F0A293EF9
200983190E45CB37
30098300698690C7
10098400217C35B7
2009841A83439FCD
3009840170F644D8
0009850FDD87E306
300985028995AE3C
10098601DD87E306
300986033632A2EA
00098710B62B54BC
100987028D0A97A5
30098704A3A68863
100988037AE47141
30098805A248A576
2009891B7AE47141
00098A118995AE3C
20098A1C0A293EF9
00098B12ABFDAD3E
10098B04698690C7
20098B1DBDF4C80E
30098B0624E7100A
10098C05C6E21F84
20098C1ECBE77DF3
30098C070E45CB37
00098D134BEE8FC1
30098D085EBF88EF
30098E096A42EE38
30098F0AB62B54BC
3009900BC6E21F84
0009911475697969
3009910CC6E21F84
1009920670F644D8
2009921F957A5BF6
3009920DEFB6CC9D
3009930E7AE47141
3009940FBDF4C80E
000995157AE47141
300995108995AE3C
000996160E45CB37
20099600E413182E
300996118995AE3C
200997010E45CB37
000998172B5E0862
1009980797F6312D
20099802C6E21F84
000999182B5E0862
1009990883439FCD
20099903A248A576
30099A128D0A97A5
10099B09CBE77DF3
30099B132B5E0862
30099C14C6E21F84
00099D197AE47141
30099D15603157C9
00099E1AF7EFE204
10099E0A3D96C479
00099F1B2B5E0862
20099F043D96C479
0009A01CC6E21F84
2009A0050E45CB37
0009A11DCBE77DF3
1009A20BB0225CF4
0009A31EC16B172C
1009A30CDD87E306
2009A306D2BCEAAE
1009A40D8D0A97A5
2009A407B62B54BC
3009A416BDF4C80E
0009A51F50117A6F
1009A50E957A5BF6
2009A508B0225CF4
3009A517EFB6CC9D
0009A6008995AE3C
2009A60934441B17
3009A618BDF4C80E
0009A70191E88CD4
2009A70A957A5BF6
3009A7190E45CB37
0009A8027AE47141
1009A80FA248A576
2009A80BB62B54BC
1009A910ABFDAD3E
2009A90C6A42EE38
1009AA1150117A6F
3009AA1A17FEC37F
3009AB1B3D96C479
0009AC0370F644D8
1009AC12B0225CF4
2009AC0D3D96C479
3009AC1C603157C9
2009AD0E24E7100A
3009AD1D8995AE3C
2009AE0F83439FCD
3009AE1E24E7100A
0009AF0424E7100A
1009AF1350117A6F
3009AF1F34441B17
0009B005D91ADB5B
2009B010CBE77DF3
0009B10634441B17
1009B3143D96C479
2009B511217C35B7
3009B500ABFDAD3E
0009B607BDF4C80E
1009B615042436B1
3009B601217C35B7
3009B702A3A68863
3009B803BDF4C80E
0009B908D91ADB5B
1009B9168995AE3C
2009B9127AE47141
0009BA09A248A576
1009BA17D91ADB5B
2009BA133632A2EA
0009BB0A4BEE8FC1
1009BB18CBE77DF3
3009BB04A3A68863
0009BC0BBDF4C80E
1009BC19957A5BF6
3009BC05A248A576
0009BD0C042436B1
1009BD1AC6E21F84
2009BD1491E88CD4
0009BE0DEFB6CC9D
1009BE1B83439FCD
2009BE15042436B1
1009BF1CD91ADB5B
2009BF163D96C479
1009C01D042436B1
2009C0178995AE3C
3009C0060E45CB37
1009C11E603157C9
2009C11897F6312D
3009C10717FEC37F
0009C20ECBE77DF3
2009C2194BEE8FC1
3009C2088995AE3C
0009C30F83439FCD
1009C31F7AE47141
2009C31A70F644D8
2009C41B50117A6F
2009C51C3D96C479
3009C5098D0A97A5
0009C6103632A2EA
2009C61D7AE47141
3009C60A603157C9
1009C700F7EFE204
1009C8010A293EF9
2009CA1ED91ADB5B
3009CA0B34441B17
1009CB0283439FCD
2009CB1F3D96C479
3009CB0CC6E21F84
0009CC116A42EE38
1009CC033632A2EA
2009CC003D96C479
0009CD12957A5BF6
2009CD0175697969
1009CE04603157C9
1009CF05ABFDAD3E
1009D00691E88CD4
2009D0020A293EF9
0009D113B62B54BC
1009D1078D0A97A5
2009D103D2BCEAAE
0009D214698690C7
1009D2088995AE3C
2009D20491E88CD4
3009D20D75697969
0009D31575697969
1009D309042436B1
3009D30ED2BCEAAE
3009D40F603157C9
0009D5163D96C479
0009D617EFB6CC9D
2009D60517FEC37F
3009D610F7EFE204
0009D7186A42EE38
2009D706A248A576
3009D711A248A576
0009D81997F6312D
2009D8074BEE8FC1
3009D81291E88CD4
0009D91ACBE77DF3
1009D90A70F644D8
2009D908CBE77DF3
1009DA0B217C35B7
2009DA0917FEC37F
2009DB0ABDF4C80E
1009DC0C3632A2EA
2009DC0BCBE77DF3
0009DD1B8D0A97A5
1009DD0D34441B17
0009DE1C6A42EE38
1009DE0E50117A6F
3009DE132B5E0862
1009DF0F7AE47141
2009DF0C5EBF88EF
3009DF1424E7100A
1009E01075697969
2009E00DEFB6CC9D
3009E015DD87E306
3009E11634441B17
1009E211DD87E306
1009E312957A5BF6
2009E30E70F644D8
3009E31734441B17
0009E41D75697969
3009E418957A5BF6
3009E519E413182E
2009E60F042436B1
3009E61ACBE77DF3
1009E713F7EFE204
2009E710E413182E
3009E71B75697969
1009E814E413182E
3009E81CC6E21F84
0009E91E24E7100A
1009E915BDF4C80E
2009E91175697969
0009EA1F34441B17
1009EA167AE47141
2009EA12DD87E306
0009EB003D96C479
3009EC1D8995AE3C
0009ED0197F6312D
3009ED1E3D96C479
1009EE1750117A6F
3009EE1F34441B17
1009EF18D91ADB5B
3009EF00F7EFE204
1009F019603157C9
2009F0130A293EF9
3009F0016A42EE38
1009F11A34441B17
2009F114D91ADB5B
0009F202698690C7
1009F21B3632A2EA
2009F215A3A68863
0009F30391E88CD4
1009F31C50117A6F
2009F316042436B1
3009F302A248A576
0009F404F7EFE204
1009F41D217C35B7
2009F4175EBF88EF
0009F505D91ADB5B
1009F51E91E88CD4
2009F5185EBF88EF
0009F606A248A576
1009F61FC6E21F84
3009F603217C35B7
0009F70750117A6F
2009F71917FEC37F
0009F8086A42EE38
2009F81A8D0A97A5
2009F91BF7EFE204
1009FA00B0225CF4
3009FA042B5E0862
1009FB014BEE8FC1
2009FB1C957A5BF6
3009FB058995AE3C
1009FC023D96C479
2009FC1D957A5BF6
3009FC068D0A97A5
1009FD03CBE77DF3
2009FD1E3D96C479
3009FD07C6E21F84
1009FE04B62B54BC
1009FF05D2BCEAAE
200A011F8D0A97A5
300A01083632A2EA
300A0209EFB6CC9D
000A030970F644D8
300A030A17FEC37F
200A0400C6E21F84
300A040B91E88CD4
200A0501698690C7
300A050C4BEE8FC1
100A060697F6312D
200A06025EBF88EF
100A070797F6312D
200A0703A248A576
300A070D24E7100A
200A0804217C35B7
300A080EC16B172C
100A09088D0A97A5
200A09052B5E0862
300A090FE413182E
000A0A0ACBE77DF3
300A0A1097F6312D
000A0B0B7AE47141
300A0B1191E88CD4
100A0C093D96C479
300A0C120E45CB37
000A0E0CA3A68863
300A0E13042436B1
000A0F0DF7EFE204
300A0F1475697969
300A1015CBE77DF3
100A110A042436B1
200A12068995AE3C
000A130E042436B1
100A130B603157C9
300A131670F644D8
000A140F0A293EF9
100A140CB62B54BC
200A1407B0225CF4
300A1417957A5BF6
000A151024E7100A
100A150DC16B172C
200A150850117A6F
300A151897F6312D
000A161183439FCD
300A1619CBE77DF3
000A17122B5E0862
300A171AE413182E
100A180EA3A68863
300A181B3D96C479
200A1909B62B54BC
300A191C3D96C479
200A1A0A91E88CD4
300A1A1D0A293EF9
000A1B136A42EE38
100A1B0F50117A6F
300A1B1E5EBF88EF
000A1C14C6E21F84
100A1C10EFB6CC9D
300A1C1F217C35B7
100A1D11C16B172C
200A1D0B0A293EF9
100A1E1250117A6F
200A1E0CC16B172C
000A1F15B0225CF4
100A1F13DD87E306
200A1F0DD91ADB5B
100A2014C6E21F84
200A200E957A5BF6
200A210F4BEE8FC1
300A210034441B17
200A22103D96C479
300A220134441B17
000A24160A293EF9
000A25173D96C479
200A2511E413182E
000A2618C16B172C
300A260224E7100A
100A271534441B17
300A27032B5E0862
100A2816A3A68863
200A2812ABFDAD3E
300A2804E413182E
100A29173632A2EA
200A2913A3A68863
200A2A148995AE3C
000A2B19603157C9
100A2D18CBE77DF3
200A2D15CBE77DF3
300A2D05ABFDAD3E
100A2E19BDF4C80E
200A2E16A3A68863
300A2E068995AE3C
100A2F1A217C35B7
200A2F17C6E21F84
300A2F073632A2EA
100A301B0E45CB37
300A3208B62B54BC
000A331A4BEE8FC1
200A3318042436B1
300A3309D91ADB5B
200A3419ABFDAD3E
300A340AD91ADB5B
300A350B2B5E0862
000A361BABFDAD3E
100A361C8995AE3C
200A361AB62B54BC
300A360C50117A6F
200A371B17FEC37F
300A370D24E7100A
200A381C042436B1
300A380EC16B172C
100A391D957A5BF6
200A391D6A42EE38
300A390F042436B1
000A3A1C75697969
300A3B10ABFDAD3E
200A3C1E31230818
300A3C113632A2EA
100A3D1E31230818
200A3D1F30A50658
300A3D12D2BCEAAE
100A3E1F30A50658
200A3E0037A00E20
300A3E13042436B1
100A3F0037A00E20
300A3F1424E7100A
000A401DC6E21F84
100A400140604990
000A411E0E45CB37
100A410237A00E20
100A42032A9B88D8
100A430428488400
200A430140604990
100A440594C5CC10
200A440237A00E20
000A451FA248A576
300A4515A248A576
100A470610ADCF00
200A47032A9B88D8
300A4716D91ADB5B
100A48070A27C878
200A480428488400
300A481750117A6F
000A49000E45CB37
100A490894C5CC10
200A490594C5CC10
300A49183632A2EA
000A4A0124E7100A
100A4A092A9B88D8
200A4A0610ADCF00
300A4A193D96C479
200A4B070A27C878
000A4C022B5E0862
200A4C0894C5CC10
000A4D0375697969
200A4D092A9B88D8
000A4E04B62B54BC
200A4E0A45E6CB90
300A4E1A3D96C479
000A4F05DD87E306
100A4F0A45E6CB90
200A4F0BF13C0D20
300A4F1B24E7100A
100A500BF13C0D20
200A500C10ADCF00
300A501CBDF4C80E
000A51068D0A97A5
200A510D40604990
300A511D3632A2EA
000A52075EBF88EF
100A520C10ADCF00
200A520ED1874DC0
000A530883439FCD
100A530D40604990
200A530F2A9B88D8
000A540917FEC37F
100A540ED1874DC0
200A541031230818
300A541E31230818
000A550A4BEE8FC1
100A550F2A9B88D8
300A551F30A50658
000A560B8995AE3C
100A561031230818
200A561137A00E20
000A570C97F6312D
100A571137A00E20
000A580D24E7100A
300A580037A00E20
000A590EA3A68863
100A591231230818
200A591231230818
300A590140604990
300A5A0237A00E20
000A5B0F83439FCD
100A5B1337A00E20
300A5B032A9B88D8
000A5C1091E88CD4
200A5C1337A00E20
300A5C0428488400
300A5D0594C5CC10
100A5E149FFE0288
300A5E0610ADCF00
100A5F15B9824028
300A5F070A27C878
200A60149FFE0288
300A600894C5CC10
000A611170F644D8
300A61092A9B88D8
000A6212CBE77DF3
300A620A45E6CB90
000A6313E413182E
100A6316B9824028
200A6415B9824028
000A651417FEC37F
000A6615A3A68863
100A661794C5CC10
000A67162B5E0862
200A6716B9824028
000A68178D0A97A5
000A691897F6312D
000A6A194BEE8FC1
100A6A1828488400
000A6B1A83439FCD
200A6B1794C5CC10
300A6B0BF13C0D20
100A6C1931230818
300A6C0C10ADCF00
000A6D1BD2BCEAAE
100A6D1A30A50658
300A6D0D40604990
000A6E1C34441B17
200A6E1828488400
000A6F1D5EBF88EF
300A6F0ED1874DC0
100A701B94C5CC10
300A700F2A9B88D8
200A711931230818
000A721E31230818
300A721031230818
000A731F30A50658
000A740037A00E20
100A741CE43F87D8
000A750140604990
200A751A30A50658
000A760237A00E20
300A761137A00E20
000A77032A9B88D8
100A771D40604990
000A780428488400
200A781B94C5CC10
300A791231230818
100A7A1E5AF1CB10
200A7A1CE43F87D8
100A7B1F0A27C878
200A7B1D40604990
000A7C0594C5CC10
200A7C1E5AF1CB10
000A7D0610ADCF00
300A7D1337A00E20
000A7E070A27C878
000A7F0894C5CC10
100A7F0040604990
000A80092A9B88D8
200A801F0A27C878
000A810A45E6CB90
300A81149FFE0288
000A820BF13C0D20
000A830C10ADCF00
100A830128488400
200A840040604990
300A8515B9824028
000A870D40604990
100A870265DC8B30
200A870128488400
000A880ED1874DC0
200A880265DC8B30
300A8916B9824028
000A8B0F2A9B88D8
100A8B0340604990
200A8B0340604990
000A8C1031230818
100A8C04F7110558
200A8C04F7110558
300A8D1794C5CC10
000A8E1137A00E20
100A8F059FFE0288
200A8F059FFE0288
100A9006F13C0D20
200A9006F13C0D20
000A911231230818
300A911828488400
000A931337A00E20
100A930745E541E8
200A930745E541E8
100A9408867C4A90
200A9408867C4A90
000A95149FFE0288
100A9509867C4A90
200A9509867C4A90
300A951931230818
000A9715B9824028
100A970AD1874DC0
200A970AD1874DC0
100A980B30A50658
200A980B30A50658
300A991A30A50658
000A9B16B9824028
100A9B0C10ADCF00
200A9B0C10ADCF00
100A9C0D2A9B88D8
200A9C0D2A9B88D8
300A9D1B94C5CC10
000A9F1794C5CC10
100A9F0E7FD142E8
200A9F0E7FD142E8
100AA00FEA068FA0
200AA00FEA068FA0
300AA11CE43F87D8
000AA31828488400
100AA3102A9B88D8
200AA3102A9B88D8
100AA41145E541E8
200AA41145E541E8
300AA51D40604990
000AA71931230818
100AA7127FD142E8
200AA7127FD142E8
100AA81345E541E8
200AA81345E541E8
300AA91E5AF1CB10
000AAB1A30A50658
100AAB149FFE0288
200AAB149FFE0288
100AAC152A9B88D8
200AAC152A9B88D8
300AAD1F0A27C878
000AAF1B94C5CC10
100AAF16B9824028
200AAF16B9824028
100AB0172A9B88D8
200AB0172A9B88D8
300AB10040604990
000AB31CE43F87D8
100AB3182A9B88D8
200AB3182A9B88D8
100AB4197FD142E8
200AB4197FD142E8
300AB50128488400
000AB71D40604990
100AB71A45E6CB90
200AB71A45E6CB90
100AB81B37A00E20
200AB81B37A00E20
300AB90265DC8B30
000ABA1E5AF1CB10
100ABB1C45E541E8
200ABB1C45E541E8
100ABC1D0A27C878
200ABC1D0A27C878
300ABD0340604990
000ABE1F0A27C878
100ABF1E40604990
200ABF1E40604990
100AC01F867C4A90
200AC01F867C4A90
300AC104F7110558
000AC20040604990
100AC20028488400
200AC20028488400
000AC40128488400
100AC40137A00E20
200AC40137A00E20
100AC5029B7EC468
200AC5029B7EC468
300AC5059FFE0288
000AC60265DC8B30
100AC7037FD142E8
200AC7037FD142E8
100AC8047FD142E8
200AC8047FD142E8
300AC906F13C0D20
000ACA0340604990
300ACA0745E541E8
100ACB059FFE0288
200ACB059FFE0288
100ACC0694C5CC10
200ACC0694C5CC10
300ACD08867C4A90
000ACE04F7110558
100ACF0740604990
200ACF0740604990
100AD008F13C0D20
200AD008F13C0D20
300AD109867C4A90
000AD2059FFE0288
100AD3092A9B88D8
200AD3092A9B88D8
100AD40AF13C0D20
200AD40AF13C0D20
300AD50AD1874DC0
000AD606F13C0D20
100AD70B37A00E20
200AD70B37A00E20
100AD80C2A9B88D8
200AD80C2A9B88D8
300AD90B30A50658
000ADA0745E541E8
100ADB0D5AF1CB10
200ADB0D5AF1CB10
100ADC0E10ADCF00
200ADC0E10ADCF00
300ADD0C10ADCF00
000ADE08867C4A90
100ADF0F5AF1CB10
200ADF0F5AF1CB10
100AE010379E8858
200AE010379E8858
300AE10D2A9B88D8
000AE209867C4A90
100AE31128488400
200AE31128488400
100AE41294C5CC10
200AE41294C5CC10
300AE50E7FD142E8
000AE60AD1874DC0
100AE71394C5CC10
200AE71394C5CC10
300AE70FEA068FA0
100AE814F7110558
200AE814F7110558
300AE9102A9B88D8
000AEA0B30A50658
100AEB150A27C878
200AEB150A27C878
100AEC162A9B88D8
200AEC162A9B88D8
300AED1145E541E8
000AEE0C10ADCF00
100AEF179FFE0288
200AEF179FFE0288
100AF018379E8858
200AF018379E8858
300AF1127FD142E8
000AF20D2A9B88D8
100AF31940604990
200AF31940604990
100AF41AF13C0D20
200AF41AF13C0D20
300AF51345E541E8
000AF60E7FD142E8
100AF71BEA068FA0
200AF71BEA068FA0
100AF81C9FFE0288
200AF81C9FFE0288
300AF9149FFE0288
000AFA0FEA068FA0
100AFB1D0A27C878
200AFB1D0A27C878
100AFC1E867C4A90
200AFC1E867C4A90
300AFD152A9B88D8
000AFE102A9B88D8
100AFF1FF7110558
200AFF1FF7110558
100B00000A27C878
200B00000A27C878
300B0116B9824028
000B021145E541E8
100B03019B7EC468
200B03019B7EC468
100B0402EA068FA0
200B0402EA068FA0
300B05172A9B88D8
000B06127FD142E8
100B07037FD142E8
200B07037FD142E8
200B080445E541E8
300B09182A9B88D8
000B0A1345E541E8
100B0A0445E541E8
200B0B0545E541E8
200B0C062A9B88D8
300B0D197FD142E8
000B0E149FFE0288
100B0E0545E541E8
100B0F062A9B88D8
200B0F0740604990
100B100740604990
200B100865DC8B30
100B110865DC8B30
300B111A45E6CB90
000B12152A9B88D8
100B13099FFE0288
200B13099FFE0288
200B140A2A9B88D8
100B150A2A9B88D8
300B151B37A00E20
000B1616B9824028
100B170B45E541E8
200B170B45E541E8
100B180CD1874DC0
200B180CD1874DC0
300B191C45E541E8
000B1A172A9B88D8
100B1B0D867C4A90
200B1B0D867C4A90
100B1C0E9FFE0288
200B1C0E9FFE0288
300B1D1D0A27C878
000B1E182A9B88D8
100B1F0F45E541E8
200B1F0F45E541E8
300B1F1E40604990
100B2010F13C0D20
200B2010F13C0D20
300B201F867C4A90
300B210028488400
000B22197FD142E8
300B220137A00E20
100B231165DC8B30
200B231165DC8B30
100B2412379E8858
200B2412379E8858
300B25029B7EC468
000B261A45E6CB90
100B27139FFE0288
200B27139FFE0288
100B281410ADCF00
200B281410ADCF00
300B29037FD142E8
000B2A1B37A00E20
100B2B159B7EC468
200B2B159B7EC468
000B2C1C45E541E8
300B2C047FD142E8
300B2D059FFE0288
000B2E1D0A27C878
300B310694C5CC10
000B321E40604990
000B341F867C4A90
300B350740604990
000B360028488400
300B3908F13C0D20
000B3A0137A00E20
300B3D092A9B88D8
000B3E029B7EC468
300B410AF13C0D20
000B42037FD142E8
300B430B37A00E20
000B44047FD142E8
300B450C2A9B88D8
000B46059FFE0288
300B470D5AF1CB10
000B480694C5CC10
300B490E10ADCF00
000B4A0740604990
300B4B0F5AF1CB10
000B4C08F13C0D20
300B4D10379E8858
000B4E092A9B88D8
300B4F1128488400
000B500AF13C0D20
300B511294C5CC10
000B520B37A00E20
300B531394C5CC10
000B540C2A9B88D8
300B5514F7110558
000B560D5AF1CB10
300B57150A27C878
000B580E10ADCF00
300B59162A9B88D8
000B5A0F5AF1CB10
300B5B179FFE0288
000B5C10379E8858
300B5D18379E8858
000B5E1128488400
300B5F1940604990
000B601294C5CC10
300B611AF13C0D20
000B621394C5CC10
300B631BEA068FA0
000B6414F7110558
300B651C9FFE0288
000B66150A27C878
300B671D0A27C878
000B68162A9B88D8
300B691E867C4A90
000B6A179FFE0288
300B6B1FF7110558
000B6C18379E8858
300B6D000A27C878
000B6E1940604990
300B6F019B7EC468
000B701AF13C0D20
300B7102EA068FA0
000B721BEA068FA0
300B73037FD142E8
000B741C9FFE0288
300B740445E541E8
300B750545E541E8
000B761D0A27C878
300B77062A9B88D8
000B781E867C4A90
300B790740604990
000B7A1FF7110558
300B7B0865DC8B30
000B7C000A27C878
000B7D019B7EC468
300B7D099FFE0288
000B7E02EA068FA0
300B7F0A2A9B88D8
000B80037FD142E8
300B810B45E541E8
000B820445E541E8
300B830CD1874DC0
000B840545E541E8
300B850D867C4A90
000B86062A9B88D8
000B870740604990
300B870E9FFE0288
000B880865DC8B30
300B890F45E541E8
000B8A099FFE0288
300B8B10F13C0D20
000B8C0A2A9B88D8
300B8D1165DC8B30
000B8E0B45E541E8
300B8F12379E8858
000B900CD1874DC0
300B91139FFE0288
000B920D867C4A90
300B931410ADCF00
000B940E9FFE0288
300B95159B7EC468
000B960F45E541E8
000B9810F13C0D20
000B9A1165DC8B30
000B9C12379E8858
000B9E139FFE0288
000BA01410ADCF00
000BA2159B7EC468
FFFFFFFFFFFFFFFF
