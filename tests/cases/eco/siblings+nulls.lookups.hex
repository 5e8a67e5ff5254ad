00033200078A24FB
10033200130905A3
200333004EF2290D
3003330074832022
000334012FEFF10A
20033401BBDDCB58
10033501F7B4E7DA
300335010C8C8846
300336029FA0E5FB
000337022FEFF10A
100337020F6B9CD1
20033702BBDDCB58
200338034EF2290D
300338034EF2290D
00033903078A24FB
30033904BBDDCB58
10033B0353D05C6D
20033B0474832022
00033C04F7B4E7DA
30033C053D896794
00033D05130905A3
20033D055838E1E9
30033D06BDA4C109
10033E04B704BA38
20033E06809EADF8
00034006130905A3
200340072FEFF10A
30034007BDA4C109
10034105B704BA38
300342083D896794
00034307F7B4E7DA
1003430653D05C6D
2003430874832022
000345080F6B9CD1
200345090C8C8846
30034509078A24FB
100346074EF2290D
2003460A9FA0E5FB
10034708BBDDCB58
3003470A2FEFF10A
2003480B4EF2290D
0003490953D05C6D
2003490CBBDDCB58
10034A09BBDDCB58
30034A0B2FEFF10A
10034B0A4EF2290D
00034C0AB704BA38
20034C0D3D896794
30034C0C078A24FB
20034D0EBDA4C109
10034E0B74832022
00034F0BB704BA38
30034F0DF7B4E7DA
1003500C5838E1E9
2003500FBDA4C109
3003500E130905A3
0003510C53D05C6D
1003510D809EADF8
200352103D896794
1003530E2FEFF10A
3003530F130905A3
0003540D4EF2290D
0003550EBBDDCB58
20035511078A24FB
1003560F74832022
30035610F7B4E7DA
200357122FEFF10A
0003580FBBDDCB58
100358100C8C8846
300358110F6B9CD1
000359104EF2290D
100359119FA0E5FB
20035A132FEFF10A
10035B124EF2290D
00035C1174832022
10035C13BBDDCB58
20035C14078A24FB
30035C1253D05C6D
00035E125838E1E9
00035F13809EADF8
10035F143D896794
20035F15F7B4E7DA
30035F13B704BA38
10036015BDA4C109
20036016130905A3
000361142FEFF10A
30036214B704BA38
10036316BDA4C109
20036317130905A3
0003641574832022
3003641553D05C6D
100365173D896794
000366160C8C8846
20036618F7B4E7DA
000367179FA0E5FB
300367164EF2290D
10036818078A24FB
200368190F6B9CD1
30036817BBDDCB58
000369184EF2290D
00036A19BBDDCB58
10036A192FEFF10A
30036B18BBDDCB58
20036C1A53D05C6D
30036C194EF2290D
00036D1A3D896794
10036D1A2FEFF10A
00036E1BBDA4C109
10036F1B078A24FB
20036F1BB704BA38
30036F1A74832022
0003711CBDA4C109
3003711B5838E1E9
1003721CF7B4E7DA
2003721CB704BA38
3003721C809EADF8
0003731D3D896794
1003731D130905A3
2003741D53D05C6D
3003741D2FEFF10A
0019A9008493501A
1019A900AE4BCE08
1019AA01078A24FB
2019AA002FFEBC64
3019AA00CC110603
0019AC019910A8E4
1019AD024E1833E3
3019AD0174832022
2019AE01C9FBF5D8
0019AF0253D05C6D
3019AF021251BBF9
1019B003AD3A5BB7
0019B103F7B4E7DA
1019B30496AE810F
3019B3038493501A
0019B4044EF2290D
0019B505E1DD3E77
2019B502303B94E8
1019B6052FFEBC64
3019B6049910A8E4
0019B806AE4BCE08
2019B80320045F8E
0019B907078A24FB
2019B9042E6BD76B
3019B90553D05C6D
1019BA06C9FBF5D8
3019BB06F7B4E7DA
0019BC084E1833E3
2019BC05CC110603
3019BE074EF2290D
0019BF09AD3A5BB7
2019BF0674832022
3019BF08E1DD3E77
1019C107303B94E8
2019C1071251BBF9
0019C20A96AE810F
3019C209AE4BCE08
3019C30A078A24FB
1019C40820045F8E
0019C50B2FFEBC64
1019C5092E6BD76B
2019C5088493501A
3019C60B4E1833E3
1019C80ACC110603
2019C8099910A8E4
0019C90CC9FBF5D8
3019C90CAD3A5BB7
1019CB0B74832022
2019CB0A53D05C6D
3019CC0D96AE810F
1019CD0C1251BBF9
2019CD0BF7B4E7DA
3019CF0E2FFEBC64
0019D00D303B94E8
2019D00C4EF2290D
1019D10D8493501A
2019D10DE1DD3E77
0019D30E20045F8E
3019D30FC9FBF5D8
0019D40F2E6BD76B
1019D40E9910A8E4
2019D40EAE4BCE08
2019D50F078A24FB
0019D710CC110603
1019D70F53D05C6D
2019D8104E1833E3
1019D910F7B4E7DA
0019DA1174832022
3019DA10303B94E8
2019DB11AD3A5BB7
0019DC121251BBF9
1019DC114EF2290D
1019DD12E1DD3E77
3019DD1120045F8E
2019DE1296AE810F
3019DE122E6BD76B
0019E0138493501A
1019E0138493501A
2019E1138493501A
3019E1138493501A
0019E214CD6B48D5
1019E214CD6B48D5
2019E314CD6B48D5
3019E314CD6B48D5
0019E515078A24FB
1019E515078A24FB
2019E615078A24FB
3019E615078A24FB
0019E816F7B4E7DA
1019E816F7B4E7DA
0019E917AE4BCE08
1019E917AE4BCE08
2019E916F7B4E7DA
3019E916F7B4E7DA
2019EA17AE4BCE08
3019EA17AE4BCE08
0019EC1874832022
1019EC1874832022
2019ED1874832022
3019ED1874832022
0019EE191251BBF9
1019EE191251BBF9
0019EF1A40BE50D3
1019EF1A40BE50D3
2019EF191251BBF9
3019EF191251BBF9
2019F01A40BE50D3
3019F01A40BE50D3
0019F71B303B94E8
1019F71B303B94E8
2019F81B303B94E8
3019F81B303B94E8
0019F91C2FFEBC64
1019F91C2FFEBC64
2019FA1C2FFEBC64
3019FA1C2FFEBC64
0019FC1DCC110603
1019FC1DCC110603
0019FD1E96AE810F
1019FD1E96AE810F
2019FD1DCC110603
3019FD1DCC110603
0019FE1F20045F8E
1019FE1F20045F8E
2019FE1E96AE810F
3019FE1E96AE810F
2019FF1F20045F8E
3019FF1F20045F8E
FFFFFFFFFFFFFFFF
