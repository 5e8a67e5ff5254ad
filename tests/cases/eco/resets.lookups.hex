0001700053D05C6D
10017000AC341849
20017100AC341849
30017100F7B4E7DA
00017201F7B4E7DA
30017301A2BBA9B8
00017402FD85E0AB
10017401FD85E0AB
2001740153D05C6D
100176026E6C8C68
200176027A688F77
10017703689B9397
20017803695232BA
0001790353D05C6D
200179041307B6F8
30017A0253D05C6D
00017B04AC341849
10017B04FD85E0AB
20017B05241E13B5
10017D056E6C8C68
20017D06AC341849
30017D03FD85E0AB
00017E0553D05C6D
00017F06FD85E0AB
10017F061D1AC406
30017F0453D05C6D
20018007AC341849
300181057A688F77
10018307AC341849
20018308AC341849
00018407F7B4E7DA
30018406D2CC4B53
1001860853D05C6D
300186075DE9AF27
00018708F7B4E7DA
00018809AC341849
30018808241E13B5
10018909F7B4E7DA
00018B0A53D05C6D
10018B0AA2BBA9B8
30018C0953D05C6D
10018D0BFED71E4B
00018E0BD2CC4B53
10018F0CAC341849
30018F0A53D05C6D
0001900C241E13B5
20019109F7B4E7DA
0001920D1E4D1AE4
1001920DAC341849
2001920AFD85E0AB
3001920BF7B4E7DA
0001950E1E4D1AE4
2001950BAC341849
3001950CF7B4E7DA
0001960F241E13B5
1001960EFD85E0AB
1001980FC4B7082A
2001980C0743C7CC
3001980DAC341849
00019910F7B4E7DA
100199106E6C8C68
30019A0E5895902E
10019B1142364BF4
20019B0DF7B4E7DA
00019C1153D05C6D
20019C0EFD85E0AB
30019E0FF7B4E7DA
00019F1253D05C6D
20019F0FFD85E0AB
1001A01253D05C6D
0001A1137A688F77
2001A1106E6C8C68
3001A11053D05C6D
2001A211C4B7082A
1001A313FD85E0AB
3001A311F7B4E7DA
1001A414AC341849
2001A41242E6A3B2
0001A514AC341849
0001A615F7B4E7DA
3001A612AC341849
1001A715AC341849
2001A7139F021845
3001A713FD85E0AB
1001A91652C4975D
0001AA16FD85E0AB
1001AB175CD12D77
3001AB14F7B4E7DA
2001AC14F7B4E7DA
0001AD17FD85E0AB
1001AD1800B5B8E4
2001AE15FED71E4B
1001AF195895902E
3001AF15AC341849
0001B018FD85E0AB
1001B01A0743C7CC
2001B016573ADA27
3001B1160743C7CC
0001B21953D05C6D
1001B21B53D05C6D
2001B317A2BBA9B8
1001B41C241E13B5
3001B517FD85E0AB
0001B61AAC341849
1001B61D0C84665D
3001B7181D1AC406
1001B81E1E4D1AE4
3001B819689B9397
2001B918FD85E0AB
0001BA1BF7B4E7DA
1001BA1FD2CC4B53
2001BB19C4B7082A
2001BD1AF7B4E7DA
1001BE0053D05C6D
1001C001D2CC4B53
2001C01BF7B4E7DA
3001C01A53D05C6D
0001C21CF7B4E7DA
2001C21CAC341849
3001C21BD2CC4B53
0001C41DA2BBA9B8
1001C402241E13B5
2001C51DF7B4E7DA
0001C61EFED71E4B
1001C6037A688F77
3001C61CFD85E0AB
1001C7041E4D1AE4
2001C71EA2BBA9B8
0001C81FAC341849
3001C81DAC341849
1001C905FD85E0AB
0001CA005895902E
2001CA1FAC341849
3001CB1EF7B4E7DA
1001CC06689B9397
2001CC005895902E
2001CD01AEE00BF0
0001CE01F7B4E7DA
1001CE07C4B7082A
3001CE1FFD85E0AB
0001D002AC341849
3001D0006E6C8C68
2001D102F7B4E7DA
0001D2030743C7CC
0001D3045895902E
1001D408F7B4E7DA
2001D403FD85E0AB
3001D401F7B4E7DA
0001D5057B14D3B2
0001D60622B117D6
1001D609573ADA27
2001D60453D05C6D
3001D602AC341849
1001D80AB37C6424
2001D805241E13B5
3001D80353D05C6D
0001D90753D05C6D
2001DA060C84665D
2001DB07580535EE
3001DB04AC341849
0001DC08F7B4E7DA
0001DD09FD85E0AB
1001DD0BF7B4E7DA
1001DE0CFD85E0AB
0001E00AFD85E0AB
2001E008FD85E0AB
3001E005AC341849
1001E10DAC341849
0001E20B1D1AC406
2001E209AC341849
3001E206F7B4E7DA
0001E30C689B9397
1001E40E53D05C6D
0001E50D6E6C8C68
2001E50AAC341849
3001E507FD85E0AB
1001E60F241E13B5
0001E70EF7B4E7DA
2001E70B53D05C6D
3001E70853D05C6D
1001E8107A688F77
0001EA0FAC341849
1001EA11C1B5EE96
2001EA0CAC341849
3001EA097A688F77
0001EC105895902E
1001EC12D2CC4B53
2001EC0D53D05C6D
2001ED0EFD85E0AB
0001EE11C695A343
1001EE1301CE3A94
0001F0127B14D3B2
1001F0145DE9AF27
2001F00FFD85E0AB
3001F00AAC341849
0001F2130743C7CC
2001F2106E6C8C68
0001F41453D05C6D
2001F41153D05C6D
1001F515F7B4E7DA
0001F615FD85E0AB
1001F716AC341849
2001F712FD85E0AB
3001F80BF7B4E7DA
0001F9161D1AC406
0001FA17689B9397
1001FA17FD85E0AB
2001FA13F7B4E7DA
3001FA0CFD85E0AB
2001FB14FD85E0AB
0001FC186E6C8C68
1001FC18689B9397
2001FD1553D05C6D
3001FD0DFD85E0AB
1001FE197BD46294
0001FF19689B9397
2001FF16241E13B5
1002001A2370A6B8
3002000EFD85E0AB
1002011BC7553225
3002020F6E6C8C68
0002031A1D1AC406
20020317F7B4E7DA
3002041042364BF4
1002061CFD85E0AB
2002061853D05C6D
300206111D1AC406
0002081B53D05C6D
1002081D1D1AC406
20020819241E13B5
30020812F7B4E7DA
10020A1E7D51191C
20020A1A7A688F77
30020A13FED71E4B
30020B14573ADA27
10020C1F7780204B
00020D1CF7B4E7DA
20020D1BF7B4E7DA
10020F00AC341849
20020F1CFD85E0AB
30021115A2BBA9B8
0002121DAC341849
10021201F7B4E7DA
2002121DF7B4E7DA
0002131EFD85E0AB
30021316AC341849
10021402FD85E0AB
2002141EA88CA289
0002151F6E6C8C68
2002151F573ADA27
30021617AC341849
10021703AC341849
10021804F7B4E7DA
30021818FD85E0AB
20021A00FD85E0AB
30021A1953D05C6D
00021B00689B9397
10021B05FD85E0AB
30021C1A241E13B5
20021D0153D05C6D
10021E0653D05C6D
30021E1BB420AA81
20021F02F7B4E7DA
00022001FD85E0AB
10022007FD85E0AB
3002201C580535EE
00022202C4B7082A
100222086E6C8C68
20022203AC341849
3002221D0C84665D
000223036E6C8C68
2002230453D05C6D
10022409C4B7082A
00022504AC341849
20022605AC341849
00022705F7B4E7DA
2002270653D05C6D
3002271EAC341849
0002280653D05C6D
1002280A53D05C6D
1002290BFD85E0AB
200229077A688F77
10022B0CF7B4E7DA
20022B081E4D1AE4
00022C0753D05C6D
30022C1F52C4975D
10022D0DA2BBA9B8
20022D09EDBFC09E
30022D00AEE00BF0
20022E0A977544DC
1002300EFED71E4B
30023001F7B4E7DA
1002310FA88CA289
2002310BF7B4E7DA
3002320253D05C6D
2002340CFD85E0AB
10023510F7B4E7DA
00023608AC341849
30023603FD85E0AB
00023709F7B4E7DA
2002370DF7B4E7DA
10023811AC341849
3002380453D05C6D
0002390AFD85E0AB
2002390EA2BBA9B8
20023A0FA88CA289
30023B0553D05C6D
20023C10573ADA27
30023C06AC341849
10023E12F7B4E7DA
30023E07FD85E0AB
00023F0BF7B4E7DA
20024011AC341849
0002410CAC341849
10024113FD85E0AB
3002410853D05C6D
200242120743C7CC
30024309F7B4E7DA
0002440DF7B4E7DA
10024414F7B4E7DA
2002441353D05C6D
10024615A88CA289
20024614241E13B5
3002460AAC341849
0002470EAC341849
10024716A2BBA9B8
3002470BFD85E0AB
20024815F7B4E7DA
00024A0FAC341849
30024A0C53D05C6D
10024B17F7B4E7DA
00024C105895902E
20024D16F7B4E7DA
30024D0DFD85E0AB
00024E11AEE00BF0
20025017FD85E0AB
2002511853D05C6D
10025218F7B4E7DA
3002520E53D05C6D
3002530FF7B4E7DA
10025419A88CA289
20025419FD85E0AB
00025512FD85E0AB
1002561A25CEC3F0
1002571BCF84482E
2002571A6E6C8C68
30025710AC341849
00025813C4B7082A
000259141D1AC406
1002591CA2BBA9B8
3002591152C4975D
20025B1B689B9397
30025B125CD12D77
30025C1300B5B8E4
10025D1D53D05C6D
30025E14AEE00BF0
00025F15AC341849
10025F1EFD85E0AB
3002601553D05C6D
000261160743C7CC
1002621FF7B4E7DA
300262161E4D1AE4
000263170C7B1B9D
00026418B6309FDB
2002641CF7B4E7DA
300264177A688F77
2002651D53D05C6D
00026619B05FA70A
10026600AC341849
30026618C1B5EE96
2002671E7A688F77
0002681A5895902E
300268190D36BE27
10026901AC341849
2002691FD2CC4B53
00026A1B7B14D3B2
20026A00241E13B5
10026B02FD85E0AB
00026C1C22B117D6
20026C01B420AA81
20026D020C84665D
30026D1A53D05C6D
00026E1DCC669C14
10026E03AC341849
20026F031E4D1AE4
10027004AEE00BF0
3002701B53D05C6D
0002711E52C4975D
100271050743C7CC
20027104977544DC
2002720591A44C0B
3002721CFD85E0AB
0002731F5CD12D77
3002741DC4B7082A
0002750000B5B8E4
1002760653D05C6D
3002761E9F021845
00027701AEE00BF0
20027706F7B4E7DA
10027907AC341849
2002790753D05C6D
3002791F42E6A3B2
20027A08AC341849
30027A00F765D421
00027B02FD85E0AB
10027B080743C7CC
30027C011D1AC406
20027D09FD85E0AB
00027E0353D05C6D
30027E026E6C8C68
00027F04FD85E0AB
10027F09F7B4E7DA
20027F0A53D05C6D
00028105689B9397
2002810B7A688F77
1002820AF7B4E7DA
30028203AC341849
00028306AC341849
2002830C695232BA
300284040743C7CC
1002850BAC341849
2002850D0D36BE27
00028607FD85E0AB
1002860C53D05C6D
2002860E1307B6F8
30028605B6309FDB
1002880D1E4D1AE4
3002880664DED779
00028908F7B4E7DA
10028A0EEDBFC09E
00028B0953D05C6D
10028B0F977544DC
20028B0FAC341849
30028B07AEE00BF0
00028C0AAC341849
10028C1046237C7A
20028D10F7B4E7DA
00028E0BAEE00BF0
20029011FD85E0AB
3002900852C4975D
1002911153D05C6D
200292121D1AC406
30029209FD85E0AB
100293127A688F77
0002940C5895902E
20029413689B9397
10029513D2CC4B53
3002950AFD85E0AB
0002960D7B14D3B2
100297145DE9AF27
3002970B1D1AC406
0002980E52C4975D
10029815B64D6B03
20029814AC341849
1002991601CE3A94
20029915FD85E0AB
3002990C2BFF50BA
00029B0FFD85E0AB
10029D17F7B4E7DA
20029D16F7B4E7DA
00029E10F7B4E7DA
20029E17AC341849
30029E0DFD85E0AB
0002A011A88CA289
1002A018AC341849
3002A00EAC341849
2002A118FD85E0AB
1002A2195895902E
0002A312FED71E4B
1002A31A0743C7CC
2002A3191D1AC406
3002A30FFD85E0AB
2002A41AC4B7082A
0002A51353D05C6D
1002A51BF7B4E7DA
3002A51053D05C6D
2002A61B48B79C83
3002A711D2CC4B53
0002A8141E4D1AE4
1002A81CFD85E0AB
2002A81C9F021845
2002A91D42E6A3B2
3002A9121E4D1AE4
1002AA1D689B9397
3002AA13241E13B5
2002AB1E689B9397
0002AC15FD85E0AB
1002AC1EC7553225
2002AC1F6E6C8C68
1002AD1FCD262AF6
0002AE166E6C8C68
2002AE00AC341849
0002AF17689B9397
3002AF1453D05C6D
2002B00152C4975D
0002B118AC341849
1002B20053D05C6D
2002B2025895902E
3002B215FD85E0AB
3002B316AC341849
0002B419FD85E0AB
1002B401AC341849
3002B517AEE00BF0
0002B61A6E6C8C68
2002B603FD85E0AB
1002B702F7B4E7DA
3002B71830C55EEC
0002B81B1D1AC406
3002B819D861A310
0002B91C689B9397
1002B903A2BBA9B8
3002BA1A52C4975D
0002BB1DC4B7082A
2002BB04F7B4E7DA
3002BC1BF7B4E7DA
0002BD1E53D05C6D
2002BD05AC341849
1002BE04A88CA289
3002BE1CFED71E4B
0002C01FFD85E0AB
1002C005573ADA27
2002C00653D05C6D
3002C01DA2BBA9B8
0002C200689B9397
1002C2060F97D8B7
2002C2077A688F77
0002C401CD262AF6
1002C407B37C6424
2002C408241E13B5
0002C602C4B7082A
3002C61EA88CA289
2002C709AC341849
1002C908FD85E0AB
2002C90A52C4975D
0002CA031D1AC406
3002CA1FAC341849
2002CB0B00B5B8E4
1002CC09AC341849
2002CC0CB534E953
3002CC0053D05C6D
0002CE04AC341849
1002CE0A5895902E
2002CE0D0686B1B5
1002CF0B52C4975D
3002CF01FD85E0AB
0002D005F7B4E7DA
2002D00E0743C7CC
3002D1021D1AC406
0002D206A2BBA9B8
3002D2036E6C8C68
0002D4075F6DEA11
3002D40442364BF4
2002D60F5895902E
3002D605E9D29018
3002D8068DB71B85
0002D908F7B4E7DA
1002D90CAC341849
0002DB09FD85E0AB
1002DB0D53D05C6D
2002DB1053D05C6D
3002DD07F7B4E7DA
0002DE0AF7B4E7DA
1002DE0EAC341849
2002DE11FD85E0AB
1002DF0FF7B4E7DA
3002DF08FED71E4B
0002E00BA88CA289
2002E112AC341849
0002E20CAC341849
2002E213FD85E0AB
3002E309AC341849
0002E40D0743C7CC
1002E41053D05C6D
2002E414689B9397
2002E615C4B7082A
3002E60A53D05C6D
0002E80EF7B4E7DA
2002E81642E6A3B2
3002E80B1E4D1AE4
1002E911D2CC4B53
1002EA121E4D1AE4
2002EA1748B79C83
3002EA0CEDBFC09E
3002EC0D7A688F77
0002ED0FAC341849
1002ED13AC341849
2002ED1853D05C6D
3002EE0E1307B6F8
2002EF197A688F77
1002F014FD85E0AB
2002F01A241E13B5
3002F00F695232BA
0002F2105895902E
1002F2156E6C8C68
1002F416F7B4E7DA
3002F410AC341849
0002F511AEE00BF0
2002F51BFD85E0AB
1002F617AC341849
2002F61C53D05C6D
3002F711AC341849
0002F81253D05C6D
2002F81DAC341849
1002F918F7B4E7DA
3002F91253D05C6D
0002FA131E4D1AE4
2002FA1E5895902E
0002FB14241E13B5
3002FB13FD85E0AB
0002FC15D2CC4B53
1002FC1953D05C6D
2002FC1F7B14D3B2
0002FE16079F3365
2002FE00CC669C14
3002FE14C4B7082A
1002FF1AFD85E0AB
1003001BAC341849
20030001AEE00BF0
00049700F7B4E7DA
1004970053D05C6D
20049800F7B4E7DA
30049800FD85E0AB
10049901FD85E0AB
30049901AC341849
10049A02AC341849
20049A0153D05C6D
30049B0253D05C6D
00049C01AC341849
10049D0353D05C6D
30049D031E4D1AE4
20049E0253D05C6D
30049F04F7B4E7DA
2004A003F7B4E7DA
0004A1025895902E
3004A205FD85E0AB
2004A304FD85E0AB
0004A403AEE00BF0
3004A406F7B4E7DA
1004A504FD85E0AB
2004A6056E6C8C68
0004A70453D05C6D
2004A706689B9397
3004A70753D05C6D
1004A80553D05C6D
0004A9051E4D1AE4
3004A908241E13B5
0004AA06241E13B5
1004AA06AC341849
2004AA071D1AC406
0004AB07D2CC4B53
2004AB08C4B7082A
1004AC0752C4975D
0004AD08079F3365
1004AD08AEE00BF0
3004AD09AC341849
2004AE09F7B4E7DA
3004AE0AF7B4E7DA
0004B0095DE9AF27
0004B10AB64D6B03
3004B10BAC341849
1004B209FD85E0AB
2004B20A53D05C6D
1004B40A689B9397
2004B40B7A688F77
3004B40CAC341849
1004B50BC4B7082A
0004B60BFD85E0AB
2004B60CD2CC4B53
1004B70C53D05C6D
3004B70DF7B4E7DA
0004B80C689B9397
1004B80DAC341849
2004B80D079F3365
0004BA0DCD262AF6
3004BA0EFD85E0AB
1004BB0EF7B4E7DA
2004BB0EAC341849
0004BC0EC4B7082A
3004BC0F689B9397
2004BD0F0743C7CC
3004BD10C4B7082A
0004BE0F42E6A3B2
1004BF0FFD85E0AB
2004BF10B05FA70A
3004BF11F7B4E7DA
0004C01048B79C83
0004C1119F021845
1004C21053D05C6D
2004C211F7B4E7DA
3004C312AC341849
1004C411F7B4E7DA
2004C512FD85E0AB
3004C513AEE00BF0
0004C712FD85E0AB
1004C71253D05C6D
2004C7136E6C8C68
3004C71430C55EEC
0004C913689B9397
1004C913F7B4E7DA
2004C914E9D29018
3004C9150743C7CC
0004CB147BD46294
1004CB14573ADA27
3004CB16B05FA70A
2004CC15F7B4E7DA
0004CD152370A6B8
1004CD15B37C6424
1004CE1667FB9493
3004CE1753D05C6D
2004CF16F7B4E7DA
0004D016AC341849
1004D117FED71E4B
2004D11753D05C6D
3004D118FD85E0AB
0004D317AC341849
3004D319AC341849
1004D418A2BBA9B8
2004D518FD85E0AB
3004D51A5895902E
0004D618FD85E0AB
1004D619FD85E0AB
2004D71953D05C6D
3004D71B22B117D6
1004D81A6E6C8C68
0004D919FD85E0AB
3004D91C0743C7CC
2004DA1AAC341849
0004DB1AF7B4E7DA
2004DB1B53D05C6D
1004DC1BF7B4E7DA
3004DD1DAC341849
1004DE1CAC341849
2004DE1CFD85E0AB
0004DF1B53D05C6D
3004DF1EAEE00BF0
2004E01DF7B4E7DA
3004E01F5895902E
1004E11DF7B4E7DA
0004E21CFD85E0AB
3004E2000743C7CC
1004E31E53D05C6D
2004E41EFED71E4B
0004E51DAC341849
1004E51FD2CC4B53
0004E61EF7B4E7DA
2004E61F573ADA27
3004E601FD85E0AB
1004E700B64D6B03
0004E81F573ADA27
1004E901241E13B5
3004E902F7B4E7DA
0004EA00FED71E4B
1004EB02AC341849
0004EC0133640806
2004EC00F7B4E7DA
3004EC03AC341849
1004ED03AEE00BF0
3004ED04FD85E0AB
0004EE02A2BBA9B8
1004EE045895902E
3004EF0553D05C6D
0004F00353D05C6D
2004F101F7B4E7DA
1004F205AC341849
3004F206AC341849
0004F304AC341849
2004F302A2BBA9B8
3004F30753D05C6D
1004F4060743C7CC
1004F5075895902E
2004F5035F6DEA11
3004F508F7B4E7DA
00067F00F7B4E7DA
10067F00AC341849
20068000F7B4E7DA
30068000AC341849
00068101A2BBA9B8
100681010743C7CC
3006810153D05C6D
00068202573ADA27
100682025895902E
20068201A2BBA9B8
30068302F7B4E7DA
100684037B14D3B2
200684025F6DEA11
00068503AC341849
30068503A2BBA9B8
1006860452C4975D
2006860309236E4F
0006880453D05C6D
10068805FD85E0AB
20068804B7D1A5ED
00068905FD85E0AB
10068906F7B4E7DA
30068904A88CA289
20068A05FED71E4B
10068B07A2BBA9B8
30068B05FED71E4B
00068C06F7B4E7DA
00068F0753D05C6D
30068F06AC341849
00069108AC341849
3006920752C4975D
00069409FD85E0AB
20069406F7B4E7DA
20069607A88CA289
20069808FED71E4B
0006990AAC341849
30069A08FD85E0AB
00069B0BAEE00BF0
00069F0CAC341849
0006A00DFD85E0AB
2006A00953D05C6D
0006A30EC4B7082A
2006A30A1E4D1AE4
2006A40B7A688F77
0006A50F6E6C8C68
0006A7101D1AC406
2006A70CD2CC4B53
2006AE0DFD85E0AB
0006B011F7B4E7DA
2006B00EAC341849
0006B212FED71E4B
2006B20F52C4975D
0006B413A2BBA9B8
2006B410AEE00BF0
0006B514573ADA27
2006B6117C462E7D
2006B81230C55EEC
0006B915AC341849
0006BA16F7B4E7DA
0006BC17573ADA27
0006BE18A88CA289
2006BE1353D05C6D
0006C019FD85E0AB
2006C014AC341849
0006C21A689B9397
0006C41B1D1AC406
0006C51C6E6C8C68
2006C615F7B4E7DA
0006C91DAC341849
2006CA16FED71E4B
0006CB1EF7B4E7DA
0006CD1FA88CA289
2006CF17FD85E0AB
0006D100FED71E4B
2006D1181D1AC406
0006D201573ADA27
2006D219C4B7082A
2006D41AF765D421
2006D61B9F021845
0006D702AC341849
0006D903F7B4E7DA
2006DB1CFD85E0AB
0006DC0453D05C6D
2006DE1DAC341849
0006DF0553D05C6D
2006E01EF7B4E7DA
0006E206AC341849
2006E31FF7B4E7DA
0006E407F7B4E7DA
2006E500A88CA289
0006E608FED71E4B
2006E601FED71E4B
2006E802573ADA27
2006EA0353D05C6D
0006EB09A88CA289
2006ED04241E13B5
0006EF0AF7B4E7DA
2006F005FD85E0AB
0006F10BAC341849
2006F306AC341849
0006F40CFD85E0AB
2006F50753D05C6D
FFFFFFFFFFFFFFFF
