// Deliberate bad input for the metal ECO stage's router-violation stop: it crowds the lane spares.
// It has 63 gates, three sets of 21 gates of 16 spare functions, each reading layout nets driven
// about 15 to 30 um from the lane clusters spare_lanes_04 to _06 and driving two moved input pins
// there. 44 of them map onto those three clusters and the rest onto six neighbours, and 393 nets
// are rerouted. The logic is scrambled on purpose.
module bad_route_crowd;
  wire lanes_05_0;
  OR5 lanes_05_g0 (.A(\_033971_ ), .B(net9723), .C(\_007623_ ), .D(\_046934_ ), .E(\_043463_ ), .Y(lanes_05_0));
  XOR2x2_ASAP7_75t_R \_103477_  (.B(lanes_05_0));
  INVx1_ASAP7_75t_R \_115007_  (.A(lanes_05_0));
  wire lanes_05_1;
  AND5 lanes_05_g1 (.A(\_024702_ ), .B(\_032300_ ), .C(\_025090_ ), .D(\_079521_ ), .E(\_033927_ ), .Y(lanes_05_1));
  AO32x1_ASAP7_75t_R \_129110_  (.B1(lanes_05_1));
  AO21x1_ASAP7_75t_R \_129403_  (.B(lanes_05_1));
  wire lanes_05_2;
  AO221 lanes_05_g2 (.A1(\_076440_ ), .A2(\_036458_ ), .B1(\_046935_ ), .B2(\_062714_ ), .C(\_024025_ ), .Y(lanes_05_2));
  OAI21x1_ASAP7_75t_R \_129693_  (.A2(lanes_05_2));
  AO32x1_ASAP7_75t_R \_129417_  (.B1(lanes_05_2));
  wire lanes_05_3;
  AO32 lanes_05_g3 (.A1(\_070652_ ), .A2(\_078415_ ), .A3(\_025091_ ), .B1(\_037762_ ), .B2(\_036483_ ), .Y(lanes_05_3));
  AND2x2_ASAP7_75t_R \_086183_  (.A(lanes_05_3));
  OA22x2_ASAP7_75t_R \_105934_  (.B2(lanes_05_3));
  wire lanes_05_4;
  AO32 lanes_05_g4 (.A1(\_079146_ ), .A2(\_063730_ ), .A3(\_043036_ ), .B1(\_053623_ ), .B2(\_007773_ ), .Y(lanes_05_4));
  OA22x2_ASAP7_75t_R \_098179_  (.B1(lanes_05_4));
  OR3x1_ASAP7_75t_R \_127058_  (.C(lanes_05_4));
  wire lanes_05_5;
  OA22 lanes_05_g5 (.A1(\_070507_ ), .A2(\_007734_ ), .B1(\_042998_ ), .B2(\_024836_ ), .Y(lanes_05_5));
  OA22x2_ASAP7_75t_R \_103481_  (.A1(lanes_05_5));
  OA332x1_ASAP7_75t_L \_089255_  (.A2(lanes_05_5));
  wire lanes_05_6;
  MAJ lanes_05_g6 (.A(\_028584_ ), .B(\_028175_ ), .C(\_056380_ ), .Y(lanes_05_6));
  OA211x2_ASAP7_75t_R \_123102_  (.C(lanes_05_6));
  XOR2x2_ASAP7_75t_R \_113941_  (.A(lanes_05_6));
  wire lanes_05_7;
  AND3 lanes_05_g7 (.A(\_028418_ ), .B(\_027604_ ), .C(\_025378_ ), .Y(lanes_05_7));
  FAx1_ASAP7_75t_R \_088780_  (.B(lanes_05_7));
  AOI21x1_ASAP7_75t_SL \_137964_  (.B(lanes_05_7));
  wire lanes_05_8;
  XOR2 lanes_05_g8 (.A(\_074556_ ), .B(\_068285_ ), .Y(lanes_05_8));
  AND4x1_ASAP7_75t_R \_133085_  (.A(lanes_05_8));
  INVx1_ASAP7_75t_R \_089794_  (.A(lanes_05_8));
  wire lanes_05_9;
  XNOR2 lanes_05_g9 (.A(\_027887_ ), .B(\_062460_ ), .Y(lanes_05_9));
  AO32x1_ASAP7_75t_R \_097783_  (.A1(lanes_05_9));
  AO32x1_ASAP7_75t_R \_093361_  (.A2(lanes_05_9));
  wire lanes_05_10;
  NAND2 lanes_05_g10 (.A(\_033292_ ), .B(\_007679_ ), .Y(lanes_05_10));
  AO221x1_ASAP7_75t_R \_115238_  (.A1(lanes_05_10));
  XOR2x2_ASAP7_75t_R \_089485_  (.A(lanes_05_10));
  wire lanes_05_11;
  NOR2 lanes_05_g11 (.A(\_036499_ ), .B(\_076742_ ), .Y(lanes_05_11));
  OR2x2_ASAP7_75t_R \_097961_  (.A(lanes_05_11));
  INVx1_ASAP7_75t_R \_094476_  (.A(lanes_05_11));
  wire lanes_05_12;
  NAND2 lanes_05_g12 (.A(\_071041_ ), .B(\_024037_ ), .Y(lanes_05_12));
  INVx1_ASAP7_75t_R \_085160_  (.A(lanes_05_12));
  INVx1_ASAP7_75t_R \_106390_  (.A(lanes_05_12));
  wire lanes_05_13;
  NOR2 lanes_05_g13 (.A(\_024825_ ), .B(\_062345_ ), .Y(lanes_05_13));
  OAI22x1_ASAP7_75t_R \_094806_  (.B2(lanes_05_13));
  AO32x1_ASAP7_75t_R \_134181_  (.A1(lanes_05_13));
  wire lanes_05_14;
  AND2 lanes_05_g14 (.A(\_027909_ ), .B(net17382), .Y(lanes_05_14));
  INVx1_ASAP7_75t_R \_088377_  (.A(lanes_05_14));
  OA22x2_ASAP7_75t_R \_134187_  (.A2(lanes_05_14));
  wire lanes_05_15;
  OR2 lanes_05_g15 (.A(\_008008_ ), .B(\_033550_ ), .Y(lanes_05_15));
  AO32x1_ASAP7_75t_R \_133087_  (.B1(lanes_05_15));
  BUFx3_ASAP7_75t_L rebuffer6075 (.A(lanes_05_15));
  wire lanes_05_16;
  AND2 lanes_05_g16 (.A(\_032520_ ), .B(\_043015_ ), .Y(lanes_05_16));
  AO32x1_ASAP7_75t_R \_132980_  (.A2(lanes_05_16));
  INVx1_ASAP7_75t_L \_085689_  (.A(lanes_05_16));
  wire lanes_05_17;
  OR2 lanes_05_g17 (.A(\_056341_ ), .B(\_043468_ ), .Y(lanes_05_17));
  FAx1_ASAP7_75t_L \_137260_  (.B(lanes_05_17));
  AO32x1_ASAP7_75t_R \_094349_  (.B2(lanes_05_17));
  wire lanes_05_18;
  AOI21 lanes_05_g18 (.A1(\_045628_ ), .A2(\_042988_ ), .B(\_042982_ ), .Y(lanes_05_18));
  INVx1_ASAP7_75t_R \_086867_  (.A(lanes_05_18));
  INVx1_ASAP7_75t_R \_089761_  (.A(lanes_05_18));
  wire lanes_05_19;
  OAI21 lanes_05_g19 (.A1(\_027388_ ), .A2(\_070993_ ), .B(\_063871_ ), .Y(lanes_05_19));
  OR2x2_ASAP7_75t_R \_097253_  (.B(lanes_05_19));
  AO332x1_ASAP7_75t_R \_129249_  (.B1(lanes_05_19));
  wire lanes_05_20;
  AO21 lanes_05_g20 (.A1(\_033485_ ), .A2(\_068287_ ), .B(\_043034_ ), .Y(lanes_05_20));
  AO32x1_ASAP7_75t_R \_133096_  (.A2(lanes_05_20));
  FAx1_ASAP7_75t_R \_093664_  (.B(lanes_05_20));
  wire lanes_04_0;
  OR5 lanes_04_g0 (.A(\_033336_ ), .B(net17693), .C(\_032204_ ), .D(\_033880_ ), .E(\_008939_ ), .Y(lanes_04_0));
  AO221x1_ASAP7_75t_L \_132827_  (.A2(lanes_04_0));
  FAx1_ASAP7_75t_R \_085956_  (.B(lanes_04_0));
  wire lanes_04_1;
  AND5 lanes_04_g1 (.A(\_033980_ ), .B(\_053642_ ), .C(\_070488_ ), .D(\_007722_ ), .E(\_006961_ ), .Y(lanes_04_1));
  OAI22x1_ASAP7_75t_R \_094067_  (.B1(lanes_04_1));
  INVx1_ASAP7_75t_R \_082394_  (.A(lanes_04_1));
  wire lanes_04_2;
  AO221 lanes_04_g2 (.A1(net14745), .A2(\_024425_ ), .B1(\_006790_ ), .B2(\_023229_ ), .C(\_024816_ ), .Y(lanes_04_2));
  NAND2x1_ASAP7_75t_R \_085742_  (.A(lanes_04_2));
  AO21x1_ASAP7_75t_R \_089704_  (.A2(lanes_04_2));
  wire lanes_04_3;
  AO32 lanes_04_g3 (.A1(\_028181_ ), .A2(\_064066_ ), .A3(\_033156_ ), .B1(\_006822_ ), .B2(\_081473_ ), .Y(lanes_04_3));
  INVx1_ASAP7_75t_R \_086553_  (.A(lanes_04_3));
  OR3x1_ASAP7_75t_R \_094916_  (.C(lanes_04_3));
  wire lanes_04_4;
  AO32 lanes_04_g4 (.A1(\_028145_ ), .A2(\_032222_ ), .A3(\_033829_ ), .B1(\_024878_ ), .B2(\_027680_ ), .Y(lanes_04_4));
  MAJx2_ASAP7_75t_SL \_133035_  (.C(lanes_04_4));
  OR2x2_ASAP7_75t_R \_096781_  (.A(lanes_04_4));
  wire lanes_04_5;
  OA22 lanes_04_g5 (.A1(\_032469_ ), .A2(\_024052_ ), .B1(\_028025_ ), .B2(\_062392_ ), .Y(lanes_04_5));
  OR2x2_ASAP7_75t_R \_096786_  (.B(lanes_04_5));
  INVx1_ASAP7_75t_R \_086337_  (.A(lanes_04_5));
  wire lanes_04_6;
  MAJ lanes_04_g6 (.A(\_033235_ ), .B(\_070492_ ), .C(\_043747_ ), .Y(lanes_04_6));
  MAJx2_ASAP7_75t_SL \_136517_  (.A(lanes_04_6));
  INVx1_ASAP7_75t_R \_134200_  (.A(lanes_04_6));
  wire lanes_04_7;
  AND3 lanes_04_g7 (.A(\_033805_ ), .B(\_056754_ ), .C(\_081488_ ), .Y(lanes_04_7));
  INVx1_ASAP7_75t_R rebuffer6944 (.A(lanes_04_7));
  AO32x1_ASAP7_75t_R \_094077_  (.B1(lanes_04_7));
  wire lanes_04_8;
  XOR2 lanes_04_g8 (.A(\_027954_ ), .B(\_043305_ ), .Y(lanes_04_8));
  INVx1_ASAP7_75t_R \_086660_  (.A(lanes_04_8));
  FAx1_ASAP7_75t_L \_113571_  (.A(lanes_04_8));
  wire lanes_04_9;
  XNOR2 lanes_04_g9 (.A(\_024017_ ), .B(\_026965_ ), .Y(lanes_04_9));
  INVx1_ASAP7_75t_R remap19669 (.A(lanes_04_9));
  XOR2x2_ASAP7_75t_R \_129094_  (.B(lanes_04_9));
  wire lanes_04_10;
  NAND2 lanes_04_g10 (.A(\_055937_ ), .B(\_006809_ ), .Y(lanes_04_10));
  HB1xp67_ASAP7_75t_R hold22317 (.A(lanes_04_10));
  OR2x2_ASAP7_75t_L \_088652_  (.A(lanes_04_10));
  wire lanes_04_11;
  NOR2 lanes_04_g11 (.A(\_043696_ ), .B(\_007854_ ), .Y(lanes_04_11));
  AO21x2_ASAP7_75t_L \_086153_  (.A1(lanes_04_11));
  AO32x1_ASAP7_75t_R \_104367_  (.B2(lanes_04_11));
  wire lanes_04_12;
  NAND2 lanes_04_g12 (.A(\_045637_ ), .B(\_045631_ ), .Y(lanes_04_12));
  XOR2x2_ASAP7_75t_R \_085754_  (.B(lanes_04_12));
  AO32x1_ASAP7_75t_R \_094243_  (.A2(lanes_04_12));
  wire lanes_04_13;
  NOR2 lanes_04_g13 (.A(\_027261_ ), .B(\_078970_ ), .Y(lanes_04_13));
  NAND2x1_ASAP7_75t_R \_093861_  (.B(lanes_04_13));
  FAx1_ASAP7_75t_R \_104324_  (.A(lanes_04_13));
  wire lanes_04_14;
  AND2 lanes_04_g14 (.A(\_034147_ ), .B(\_032243_ ), .Y(lanes_04_14));
  INVx1_ASAP7_75t_R \_088653_  (.A(lanes_04_14));
  AO32x1_ASAP7_75t_R \_088665_  (.B1(lanes_04_14));
  wire lanes_04_15;
  OR2 lanes_04_g15 (.A(\_053692_ ), .B(\_018312_ ), .Y(lanes_04_15));
  AO32x1_ASAP7_75t_R \_103989_  (.B2(lanes_04_15));
  AND3x1_ASAP7_75t_L \_121807_  (.B(lanes_04_15));
  wire lanes_04_16;
  AND2 lanes_04_g16 (.A(\_036277_ ), .B(\_025204_ ), .Y(lanes_04_16));
  AO221x1_ASAP7_75t_R \_095142_  (.C(lanes_04_16));
  INVx1_ASAP7_75t_R \_104154_  (.A(lanes_04_16));
  wire lanes_04_17;
  OR2 lanes_04_g17 (.A(\_081489_ ), .B(\_032882_ ), .Y(lanes_04_17));
  AO21x1_ASAP7_75t_R \_094961_  (.A1(lanes_04_17));
  OA211x2_ASAP7_75t_R \_095039_  (.A1(lanes_04_17));
  wire lanes_04_18;
  AOI21 lanes_04_g18 (.A1(\_034141_ ), .A2(\_024203_ ), .B(\_007135_ ), .Y(lanes_04_18));
  OR2x2_ASAP7_75t_R \_098059_  (.B(lanes_04_18));
  AO332x1_ASAP7_75t_R \_104317_  (.A1(lanes_04_18));
  wire lanes_04_19;
  OAI21 lanes_04_g19 (.A1(\_024083_ ), .A2(\_008042_ ), .B(\_061925_ ), .Y(lanes_04_19));
  INVx1_ASAP7_75t_R \_084781_  (.A(lanes_04_19));
  NAND2x1_ASAP7_75t_R \_132836_  (.A(lanes_04_19));
  wire lanes_04_20;
  AO21 lanes_04_g20 (.A1(\_033328_ ), .A2(\_027657_ ), .B(\_078956_ ), .Y(lanes_04_20));
  XOR2x2_ASAP7_75t_R \_129090_  (.B(lanes_04_20));
  OA21x2_ASAP7_75t_R \_132842_  (.A1(lanes_04_20));
  wire lanes_06_0;
  OR5 lanes_06_g0 (.A(\_027768_ ), .B(\_008331_ ), .C(\_070939_ ), .D(\_070995_ ), .E(\_027720_ ), .Y(lanes_06_0));
  AO221x1_ASAP7_75t_L \_106775_  (.A1(lanes_06_0));
  AO32x1_ASAP7_75t_R \_116153_  (.A2(lanes_06_0));
  wire lanes_06_1;
  AND5 lanes_06_g1 (.A(\_070968_ ), .B(\_026396_ ), .C(\_043329_ ), .D(\_070505_ ), .E(\_007744_ ), .Y(lanes_06_1));
  FAx1_ASAP7_75t_R \_085677_  (.B(lanes_06_1));
  OAI22x1_ASAP7_75t_R \_105896_  (.B2(lanes_06_1));
  wire lanes_06_2;
  AO221 lanes_06_g2 (.A1(\_024686_ ), .A2(\_027767_ ), .B1(\_032253_ ), .B2(\_046975_ ), .C(\_008563_ ), .Y(lanes_06_2));
  FAx1_ASAP7_75t_R \_116102_  (.A(lanes_06_2));
  OA331x1_ASAP7_75t_L \_128991_  (.A1(lanes_06_2));
  wire lanes_06_3;
  AO32 lanes_06_g3 (.A1(\_027351_ ), .A2(\_062543_ ), .A3(\_056312_ ), .B1(\_009659_ ), .B2(\_037115_ ), .Y(lanes_06_3));
  XOR2x2_ASAP7_75t_R \_103858_  (.A(lanes_06_3));
  AND2x2_ASAP7_75t_R \_093345_  (.B(lanes_06_3));
  wire lanes_06_4;
  AO32 lanes_06_g4 (.A1(\_068271_ ), .A2(\_037819_ ), .A3(\_017613_ ), .B1(\_029080_ ), .B2(\_062715_ ), .Y(lanes_06_4));
  OR2x2_ASAP7_75t_R \_098315_  (.B(lanes_06_4));
  OA332x1_ASAP7_75t_R \_112860_  (.A1(lanes_06_4));
  wire lanes_06_5;
  OA22 lanes_06_g5 (.A1(\_008330_ ), .A2(\_007968_ ), .B1(\_028168_ ), .B2(\_046830_ ), .Y(lanes_06_5));
  FAx1_ASAP7_75t_R \_094352_  (.B(lanes_06_5));
  BUFx3_ASAP7_75t_L rebuffer6626 (.A(lanes_06_5));
  wire lanes_06_6;
  MAJ lanes_06_g6 (.A(\_037382_ ), .B(\_027959_ ), .C(\_056390_ ), .Y(lanes_06_6));
  AO32x1_ASAP7_75t_SL remap15191 (.B2(lanes_06_6));
  AO32x1_ASAP7_75t_L \_134443_  (.B1(lanes_06_6));
  wire lanes_06_7;
  AND3 lanes_06_g7 (.A(\_037652_ ), .B(\_045927_ ), .C(\_024154_ ), .Y(lanes_06_7));
  OA211x2_ASAP7_75t_L \_088650_  (.A1(lanes_06_7));
  INVx1_ASAP7_75t_R \_121667_  (.A(lanes_06_7));
  wire lanes_06_8;
  XOR2 lanes_06_g8 (.A(\_055829_ ), .B(\_078493_ ), .Y(lanes_06_8));
  XNOR2x2_ASAP7_75t_R remap15287 (.A(lanes_06_8));
  INVx1_ASAP7_75t_R \_137255_  (.A(lanes_06_8));
  wire lanes_06_9;
  XNOR2 lanes_06_g9 (.A(\_007670_ ), .B(\_027802_ ), .Y(lanes_06_9));
  OR4x1_ASAP7_75t_L \_126984_  (.D(lanes_06_9));
  OA332x1_ASAP7_75t_R \_107001_  (.B1(lanes_06_9));
  wire lanes_06_10;
  NAND2 lanes_06_g10 (.A(\_027697_ ), .B(\_027690_ ), .Y(lanes_06_10));
  OAI21x1_ASAP7_75t_R \_093576_  (.A1(lanes_06_10));
  AO21x1_ASAP7_75t_R \_093616_  (.A2(lanes_06_10));
  wire lanes_06_11;
  NOR2 lanes_06_g11 (.A(\_028181_ ), .B(\_045630_ ), .Y(lanes_06_11));
  AND3x1_ASAP7_75t_R \_093528_  (.A(lanes_06_11));
  XOR2x2_ASAP7_75t_R \_089714_  (.B(lanes_06_11));
  wire lanes_06_12;
  NAND2 lanes_06_g12 (.A(\_062379_ ), .B(\_037103_ ), .Y(lanes_06_12));
  OA332x1_ASAP7_75t_R \_106559_  (.B1(lanes_06_12));
  OR2x2_ASAP7_75t_R \_097159_  (.B(lanes_06_12));
  wire lanes_06_13;
  NOR2 lanes_06_g13 (.A(\_033364_ ), .B(\_045936_ ), .Y(lanes_06_13));
  AO32x1_ASAP7_75t_R \_097990_  (.B1(lanes_06_13));
  AO21x1_ASAP7_75t_R \_094363_  (.B(lanes_06_13));
  wire lanes_06_14;
  AND2 lanes_06_g14 (.A(\_076741_ ), .B(\_037191_ ), .Y(lanes_06_14));
  AO221x1_ASAP7_75t_L \_127011_  (.C(lanes_06_14));
  AO21x1_ASAP7_75t_R \_112928_  (.A1(lanes_06_14));
  wire lanes_06_15;
  OR2 lanes_06_g15 (.A(\_008540_ ), .B(\_046038_ ), .Y(lanes_06_15));
  OA332x1_ASAP7_75t_R \_107083_  (.A1(lanes_06_15));
  AO32x1_ASAP7_75t_L \_139999_  (.A2(lanes_06_15));
  wire lanes_06_16;
  AND2 lanes_06_g16 (.A(\_068319_ ), .B(\_009656_ ), .Y(lanes_06_16));
  AO331x1_ASAP7_75t_R \_126941_  (.C(lanes_06_16));
  MAJx2_ASAP7_75t_R \_122938_  (.B(lanes_06_16));
  wire lanes_06_17;
  OR2 lanes_06_g17 (.A(\_027322_ ), .B(\_033396_ ), .Y(lanes_06_17));
  AO222x2_ASAP7_75t_R \_121852_  (.B1(lanes_06_17));
  INVx1_ASAP7_75t_R \_123038_  (.A(lanes_06_17));
  wire lanes_06_18;
  AOI21 lanes_06_g18 (.A1(\_046673_ ), .A2(\_045951_ ), .B(\_070981_ ), .Y(lanes_06_18));
  INVx1_ASAP7_75t_R \_089815_  (.A(lanes_06_18));
  BUFx3_ASAP7_75t_R rebuffer13252 (.A(lanes_06_18));
  wire lanes_06_19;
  OAI21 lanes_06_g19 (.A1(\_017698_ ), .A2(\_036414_ ), .B(\_046994_ ), .Y(lanes_06_19));
  INVx1_ASAP7_75t_R \_084980_  (.A(lanes_06_19));
  FAx1_ASAP7_75t_R \_094336_  (.B(lanes_06_19));
  wire lanes_06_20;
  AO21 lanes_06_g20 (.A1(\_076708_ ), .A2(\_070491_ ), .B(\_068252_ ), .Y(lanes_06_20));
  INVx1_ASAP7_75t_R \_096776_  (.A(lanes_06_20));
  AO331x1_ASAP7_75t_R \_137487_  (.A2(lanes_06_20));
endmodule
