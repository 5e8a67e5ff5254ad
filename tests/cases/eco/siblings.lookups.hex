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
FFFFFFFFFFFFFFFF
